#!/usr/bin/env python3
"""Pin table of the LEF abstract, written as doc/pins.rst."""

import argparse
import os
import re
import sys
import textwrap
from decimal import Decimal, InvalidOperation

EDGE_ORDER = ["west", "east", "north", "south", "interior"]


class LefError(Exception):
    pass


PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOINALLPORTS", "PROPERTY"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}


class Reader:
    """Words of a LEF file with their line numbers, comments dropped."""

    def __init__(self, path):
        self.words = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.words.extend((number, word) for word in line.split())
        self.position = 0

    def at_end(self):
        return self.position >= len(self.words)

    def peek(self):
        return None if self.at_end() else self.words[self.position][1]

    def take(self):
        if self.at_end():
            raise LefError("the file ends inside a block or statement")
        self.position += 1
        return self.words[self.position - 1]

    def statement(self):
        """The words up to the next ';', and the line of the first."""
        line, word = self.take()
        words = [word]
        while word != ";":
            word = self.take()[1]
            words.append(word)
        return line, words[:-1]

    def closing(self, name):
        line, word = self.take()
        if word != name:
            raise LefError(f"line {line}: END {word} where END {name} was expected")

    def skip_to_end(self, name):
        while True:
            if self.take()[1] == "END" and self.peek() == name:
                self.take()
                return


def to_dbu(word, dbu, line):
    try:
        value = Decimal(word) * dbu
    except InvalidOperation:
        raise LefError(f"line {line}: '{word}' is no number")
    if value != value.to_integral_value():
        raise LefError(f"line {line}: {word} is off the grid of {dbu} per um")
    return int(value)


def read_lef(path):
    reader = Reader(path)
    dbu = Decimal(1000)
    macros = []
    while not reader.at_end():
        word = reader.peek()
        if word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                line, words = reader.statement()
                if words[0] == "DATABASE":
                    dbu = Decimal(words[2])
            reader.take()
            reader.closing("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            reader.take()
            reader.skip_to_end("PROPERTYDEFINITIONS")
        elif word in NAMED_BLOCKS:
            reader.take()
            reader.skip_to_end(reader.take()[1])
        elif word == "MACRO":
            reader.take()
            macros.append(read_macro(reader, reader.take()[1], dbu))
        elif word == "END":
            reader.take()
            reader.closing("LIBRARY")
            break
        else:
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, where one was expected")
    return macros[0]


def read_macro(reader, name, dbu):
    macro = {"name": name, "dbu": dbu, "size": None, "pins": []}
    while True:
        word = reader.peek()
        if word == "PIN":
            reader.take()
            macro["pins"].append(read_pin(reader, reader.take()[1], dbu))
        elif word == "OBS":
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take()
        elif word == "END":
            reader.take()
            reader.closing(name)
            return macro
        else:
            line, words = reader.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {line}: SIZE must read 'SIZE width BY height'")
                macro["size"] = (to_dbu(words[1], dbu, line), to_dbu(words[3], dbu, line))
            elif words[0] == "ORIGIN" and any(Decimal(value) != 0 for value in words[1:]):
                raise LefError(f"line {line}: ORIGIN {' '.join(words[1:])}, only 0 0 is supported")


def read_pin(reader, name, dbu):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = reader.peek()
        if word == "PORT":
            reader.take()
            read_port(reader, pin, dbu)
        elif word == "END":
            reader.take()
            reader.closing(name)
            return pin
        else:
            line, words = reader.statement()
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] not in PIN_STATEMENTS and not words[0].startswith("ANTENNA"):
                raise LefError(f"line {line}: '{words[0]}' is not read in pin {name}")


def read_port(reader, pin, dbu):
    layer = None
    while reader.peek() != "END":
        line, words = reader.statement()
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "CLASS":
            continue
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {line}: {keyword} of pin {pin['name']} before any LAYER")
            numbers = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            values = [to_dbu(value, dbu, line) for value in numbers]
            if keyword == "RECT" and len(values) != 4:
                raise LefError(f"line {line}: RECT of pin {pin['name']} needs four numbers")
            if keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                raise LefError(f"line {line}: POLYGON of pin {pin['name']} needs three or more points")
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            raise LefError(f"line {line}: '{keyword}' is not read in a port of pin {pin['name']}")
    reader.take()


def side_of(shape, width, height):
    _, x_low, y_low, x_high, y_high = shape
    sides = []
    if x_low <= 0:
        sides.append("west")
    if x_high >= width:
        sides.append("east")
    if y_low <= 0:
        sides.append("south")
    if y_high >= height:
        sides.append("north")
    return "/".join(sides) if sides else "interior"


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def places(macro):
    """One entry per pin shape: base name, bit, direction, side, layer and doubled centre in dbu."""
    width, height = macro["size"]
    entries = []
    for pin in macro["pins"]:
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
        if pin["direction"] is None:
            raise LefError(f"pin {pin['name']} has no DIRECTION")
        base, bit = split_name(pin["name"])
        shapes = sorted(pin["shapes"], key=lambda shape: (shape[1], shape[2]))
        for shape in shapes:
            layer, x_low, y_low, x_high, y_high = shape
            entries.append({
                "base": base, "bit": bit, "direction": pin["direction"],
                "side": side_of(shape, width, height), "layer": layer,
                "centre": (x_low + x_high, y_low + y_high),
            })
    return entries


def rows(entries):
    """Runs of three or more bits in order on one side and layer at one pitch, else single bits."""
    by_port = {}
    for entry in entries:
        by_port.setdefault(entry["base"], []).append(entry)
    result = []
    for group in by_port.values():
        group.sort(key=lambda entry: -1 if entry["bit"] is None else entry["bit"])
        start = 0
        while start < len(group):
            end = start + 1
            step = None
            while end < len(group):
                previous, current = group[end - 1], group[end]
                if (current["side"], current["layer"], current["direction"]) != \
                        (previous["side"], previous["layer"], previous["direction"]):
                    break
                if current["bit"] is not None and current["bit"] != previous["bit"] + 1:
                    break
                delta = tuple(now - before for now, before in zip(current["centre"], previous["centre"]))
                if step is None:
                    step = delta
                elif delta != step:
                    break
                end += 1
            if end - start < 3:
                end = start + 1
            result.append(group[start:end])
            start = end
    return result


def um(doubled, dbu):
    value = Decimal(doubled) / (2 * dbu)
    text = f"{value:.4f}"
    return text[:-1] if text.endswith("0") else text


def row_cells(run, dbu):
    first, last = run[0], run[-1]
    name = first["base"]
    if first["bit"] is not None:
        name += f"[{first['bit']}]" if len(run) == 1 else f"[{first['bit']}:{last['bit']}]"
    position = f"{um(first['centre'][0], dbu)}, {um(first['centre'][1], dbu)}"
    if len(run) == 1:
        return [name, first["direction"], first["side"], first["layer"], "1", position, "", ""]
    step_x = run[1]["centre"][0] - first["centre"][0]
    step_y = run[1]["centre"][1] - first["centre"][1]
    pitch = um(abs(step_x) + abs(step_y), dbu) if 0 in (step_x, step_y) else \
        f"{um(step_x, dbu)}, {um(step_y, dbu)}"
    return [name, first["direction"], first["side"], first["layer"], str(len(run)), position,
            f"{um(last['centre'][0], dbu)}, {um(last['centre'][1], dbu)}", pitch]


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(cells) for cells in body] + [rule])


def render(macro, source):
    dbu = macro["dbu"]
    width, height = macro["size"]
    entries = places(macro)
    runs = rows(entries)

    def order(run):
        first = run[0]
        side = EDGE_ORDER.index(first["side"]) if first["side"] in EDGE_ORDER else len(EDGE_ORDER)
        bit = -1 if first["bit"] is None else first["bit"]
        return (side, first["base"].lower(), bit)

    body = [row_cells(run, dbu) for run in sorted(runs, key=order)]
    header = ["Port", "Direction", "Side", "Layer", "Count", "Centre (x, y), um", "Last centre, um",
              "Pitch, um"]
    signal_ports = sum(1 for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND"))
    title = f"{macro['name']} pins"
    note = (f"Generated by scripts/pin_table.py from the LEF abstract {source}. Do not edit; run the "
            "script again on the abstract of the layout being handed off.")
    supply_ports = len(macro["pins"]) - signal_ports
    outline = (f"The die is {um(2 * width, dbu)} x {um(2 * height, dbu)} um with its origin at the "
               f"lower-left corner. It has {signal_ports} signal pins and {supply_ports} supply pins. "
               "The side is the die edge that a pin's shape touches, and a pin that touches none is "
               "interior. Centres are in um from the die origin.")
    grouping = ("A row covers three or more bits of a bus, in bit order, that stand on one side and "
                "layer at one pitch. It gives the centre of the lowest bit in the row, the centre of the "
                "highest and the step between neighbours. Every other bit has a row of its own. For a "
                "supply port, the row covers its straps from west to east.")
    lines = [
        textwrap.fill(note, 100, initial_indent=".. ", subsequent_indent="   "),
        "",
        title,
        "=" * len(title),
        "",
        textwrap.fill(outline, 100),
        "",
        textwrap.fill(grouping, 100),
        "",
        table(header, body),
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="?", default="build/flow/views/ccalf_stats.lef")
    parser.add_argument("--out", default="doc/pins.rst")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        if macro["size"] is None:
            raise LefError(f"macro {macro['name']} has no SIZE")
        if not macro["pins"]:
            raise LefError(f"macro {macro['name']} has no pins")
        text = render(macro, os.path.normpath(arguments.lef))
    except (OSError, UnicodeDecodeError, LefError, InvalidOperation, IndexError) as error:
        print(f"pin_table: FAIL {arguments.lef}: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"pin_table: {len(macro['pins'])} pins of {macro['name']} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
