#!/usr/bin/env python3
"""Hold-cell census of a finished layout, merged from the tables of scripts/hold_census.tcl."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

SCENES = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
CLASS_ORDER = ["scan_in", "register_d", "scan_enable", "clock_gate_enable", "sram", "port", "logic"]
SRAM_MASTER = "fakeram_256x64"
SRAM_GROUPS = {"addr_in": "addr", "wd_in": "wd", "we_in": "we", "ce_in": "ce"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC_DFF)")
NAMES_COLUMNS = ["cell", "master", "area_um2", "pin", "pin_master"]
SCENE_COLUMNS = ["cell", "slack_ps", "endpoint", "startpoint", "check", "hold_cells_on_path", "hold_delay_ps",
                 "launch_ps", "capture_ps", "data_arrival_ps", "required_ps", "margin_ps", "skew_ps",
                 "data_delay_ps", "slack_without_ps"]
NUMBERS = ["slack_ps", "hold_delay_ps", "launch_ps", "capture_ps", "data_arrival_ps", "required_ps",
           "margin_ps", "skew_ps", "data_delay_ps", "slack_without_ps"]
# Below this, two scenes' figures are the same number printed twice
TIE_PS = 1e-3


class CensusError(Exception):
    pass


def read_rows(path, columns, empty_ok=False):
    """Rows of a tab-separated table as dicts, with the '#' lines apart."""
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    notes = [line for line in lines if line.startswith("#")]
    lines = [line for line in lines if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != columns:
        raise CensusError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(columns):
            raise CensusError(f"{path}: line {number} has {len(words)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, words)))
    if not rows and not empty_ok:
        raise CensusError(f"{path}: no rows")
    return notes, rows


def pin_class(pin, master):
    """Class of a reached pin, and the SRAM's pin group."""
    if master == "port":
        return "port", ""
    if "/" not in pin:
        raise CensusError(f"reached pin {pin} names no instance pin")
    name = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
    if master == SRAM_MASTER:
        return "sram", SRAM_GROUPS.get(name, "other")
    if master.startswith("ICG"):
        if name in ("ENA", "SE"):
            return "clock_gate_enable", ""
    elif master.startswith("SDF"):
        found = {"SI": "scan_in", "SE": "scan_enable", "D": "register_d"}.get(name)
        if found:
            return found, ""
    elif SEQUENTIAL.match(master):
        if name == "D":
            return "register_d", ""
    else:
        return "logic", ""
    raise CensusError(f"no class for pin {pin} of {master}")


def read_layout(names):
    """The cells of each checkpoint, and master, area and reached pins of the last one's."""
    stages = []
    # A checkpoint ahead of any hold repair may hold none; the final layout may not
    for index, (label, path) in enumerate(names):
        _, rows = read_rows(path, NAMES_COLUMNS, empty_ok=index < len(names) - 1)
        stages.append((label, {row["cell"] for row in rows}))
    layout = names[-1][1]
    cells = {}
    for row in rows:
        try:
            area = float(row["area_um2"])
        except ValueError:
            raise CensusError(f"{layout}: {row['cell']} has an area that is not a number")
        cell = cells.setdefault(row["cell"], {"master": row["master"], "area": area, "pins": []})
        if row["pin"] == "-":
            raise CensusError(f"{row['cell']} drives nothing in {layout}")
        cell["pins"].append((row["pin"], row["pin_master"]))
    for name, cell in cells.items():
        cell["stage"] = next(label for label, found in stages if name in found)
        kinds = [pin_class(pin, master) for pin, master in cell["pins"]]
        present = {kind for kind, _ in kinds}
        cell["class"] = "+".join(kind for kind in CLASS_ORDER if kind in present)
        cell["sram_group"] = "+".join(sorted({group for kind, group in kinds if kind == "sram"}))
    return [label for label, _ in stages], cells


def read_scene(path):
    notes, rows = read_rows(path, SCENE_COLUMNS)
    facts = None
    for note in notes:
        match = re.match(r"# scene (\S+) worst_hold_ps (\S+) ", note)
        if match:
            facts = match.group(1), float(match.group(2))
    if facts is None:
        raise CensusError(f"{path}: no '# scene' line")
    paths = {}
    for row in rows:
        if row["cell"] in paths:
            raise CensusError(f"{path}: {row['cell']} is listed twice")
        if row["slack_ps"] == "none":
            paths[row["cell"]] = None
            continue
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
        except ValueError:
            raise CensusError(f"{path}: {row['cell']} has a field that is not a number")
        paths[row["cell"]] = row
    return facts, paths


def quartiles(values):
    if len(values) == 1:
        return values * 3
    low, middle, high = statistics.quantiles(values, n=4, method="inclusive")
    return [low, middle, high]


def census(names, scene_files):
    stage_labels, cells = read_layout(names)
    worst = {}
    scenes = {}
    for path in scene_files:
        (scene, figure), paths = read_scene(path)
        if scene not in SCENES or scene in scenes:
            raise CensusError(f"{path}: scene {scene} is unknown or given twice")
        if set(paths) != set(cells):
            extra = sorted(set(paths) ^ set(cells))
            raise CensusError(f"{path}: {len(extra)} hold cells differ from the layout's, such as {extra[0]}")
        worst[scene] = figure
        scenes[scene] = paths
    if set(scenes) != set(SCENES):
        raise CensusError(f"scenes missing: {' '.join(sorted(set(SCENES) - set(scenes)))}")
    # Exceptions and case analysis decide which cells have no path, and both belong to the mode
    for mode in ("func", "shift"):
        pathless = {scene: {name for name, path in scenes[scene].items() if path is None}
                    for scene in SCENES if scene.startswith(mode)}
        if len({frozenset(names) for names in pathless.values()}) > 1:
            raise CensusError(f"{mode}: the cells without a hold path differ between corners: "
                              + ", ".join(f"{scene} {len(names)}" for scene, names in pathless.items()))

    for name, cell in cells.items():
        found = {scene: scenes[scene][name] for scene in SCENES if scenes[scene][name] is not None}
        if not found:
            raise CensusError(f"{name} has a hold path in no scene")
        reached = {pin for pin, _ in cell["pins"]}
        if "logic" not in cell["class"]:
            for scene, path in found.items():
                if path["endpoint"] not in reached:
                    raise CensusError(f"{scene}: the worst path through {name} ends at {path['endpoint']}, "
                                      f"which it does not reach through hold cells")
        tightest = min(path["slack_without_ps"] for path in found.values())
        chosen = next(scene for scene in SCENES
                      if scene in found and found[scene]["slack_without_ps"] - tightest < TIE_PS)
        modes = sorted({scene.split("_")[0] for scene, path in found.items()
                        if path["slack_without_ps"] - tightest < TIE_PS})
        cell["paths"] = found
        cell["tightest"] = chosen
        cell["need"] = chosen if tightest < 0 else "surplus"
        cell["need_modes"] = ",".join(modes) if tightest < 0 else ""
    return stage_labels, cells, worst, scenes


def write_table(path, cells):
    columns = ["cell", "master", "area_um2", "stage", "class", "sram_group", "reached_pins", "endpoint",
               "needing_scene", "needing_modes", "slack_without_ps", "skew_ps", "data_delay_ps", "hold_delay_ps",
               "launch_ps", "capture_ps", "margin_ps", "check"] + [f"slack_{scene}_ps" for scene in SCENES] \
              + [f"slack_without_{scene}_ps" for scene in SCENES]
    with open(path, "w") as table:
        table.write("\t".join(columns) + "\n")
        for name in sorted(cells, key=lambda name: int(name[4:])):
            cell = cells[name]
            path = cell["paths"][cell["tightest"]]
            words = [name, cell["master"], f"{cell['area']:.5f}", cell["stage"], cell["class"],
                     cell["sram_group"] or "-", ",".join(pin for pin, _ in cell["pins"]), path["endpoint"],
                     cell["need"], cell["need_modes"] or "-"]
            words += [f"{path[key]:.4f}" for key in ("slack_without_ps", "skew_ps", "data_delay_ps", "hold_delay_ps",
                                                     "launch_ps", "capture_ps", "margin_ps")]
            words.append(path["check"])
            for key in ("slack_ps", "slack_without_ps"):
                words += [f"{cell['paths'][scene][key]:.4f}" if scene in cell["paths"] else "none"
                          for scene in SCENES]
            table.write("\t".join(words) + "\n")


def count_table(title, groups, order=None):
    """Rows of count and area by group, with the total."""
    lines = [title, f"  {'':24} {'cells':>7} {'area um2':>10}"]
    keys = order if order is not None else sorted(groups, key=lambda key: (-len(groups[key]), key))
    for key in keys:
        members = groups.get(key, [])
        lines.append(f"  {key:24} {len(members):7d} {sum(cell['area'] for cell in members):10.3f}")
    everyone = [cell for members in groups.values() for cell in members]
    lines.append(f"  {'total':24} {len(everyone):7d} {sum(cell['area'] for cell in everyone):10.3f}")
    return lines + [""]


def write_summary(path, stage_labels, cells, worst, scenes, names, scene_files):
    everyone = list(cells.values())
    lines = [f"Hold-cell census: {len(everyone)} hold cells, masters "
             + ", ".join(f"{master} {count}" for master, count in Counter(cell["master"] for cell in everyone).items()),
             ""]

    lines.append("Inputs")
    lines += [f"  {label}: {file}" for label, file in names]
    lines += [f"  scene table: {file}" for file in scene_files]
    lines.append("")

    lines.append("Scenes: worst hold slack over all endpoints, and hold cells with a hold path")
    for scene in SCENES:
        with_path = sum(path is not None for path in scenes[scene].values())
        lines.append(f"  {scene:9} {worst[scene]:+9.3f} ps  {with_path:5d} with a path, "
                     f"{len(everyone) - with_path} without")
    lines.append("")

    by_class = defaultdict(list)
    by_stage = defaultdict(list)
    by_need = defaultdict(list)
    by_tie = defaultdict(list)
    by_group = defaultdict(list)
    for cell in everyone:
        by_class[cell["class"]].append(cell)
        by_stage[cell["stage"]].append(cell)
        by_need[cell["need"]].append(cell)
        if cell["need"] != "surplus":
            by_tie[cell["need_modes"]].append(cell)
        for group in filter(None, cell["sram_group"].split("+")):
            by_group[group].append(cell)

    lines += count_table("By class (kinds of pin reached through hold cells)", by_class)
    lines += count_table("SRAM cells by pin group (a cell may reach several)", by_group)
    lines += count_table("By stage (first checkpoint that holds the name)", by_stage,
                         [label for label in stage_labels if label in by_stage])
    lines += count_table("By needing scene (most negative slack without hold cells; ties go to func, then SS)",
                         by_need, [scene for scene in SCENES if scene in by_need]
                         + (["surplus"] if "surplus" in by_need else []))
    for mode in ("func", "shift"):
        members = [cell for cell in everyone if cell["need"].startswith(mode + "_")]
        lines.append(f"  needed in {mode}: {len(members)} cells, {sum(cell['area'] for cell in members):.3f} um2")
    for corner in ("SS", "TT", "FF"):
        members = [cell for cell in everyone if cell["need"].endswith("_" + corner)]
        lines.append(f"  needed at {corner}: {len(members)} cells, {sum(cell['area'] for cell in members):.3f} um2")
    lines.append("")
    lines += count_table("Needed cells by the modes that tie for the most negative slack without hold cells",
                         by_tie)

    classes = sorted(by_class, key=lambda key: (-len(by_class[key]), key))
    lines.append("Stage by class (cells)")
    width = max(len(key) for key in classes) + 1
    lines.append(f"  {'':12}" + "".join(f"{key:>{width}}" for key in classes) + f"{'total':>8}")
    for stage in stage_labels:
        if stage not in by_stage:
            continue
        counts = Counter(cell["class"] for cell in by_stage[stage])
        lines.append(f"  {stage:12}" + "".join(f"{counts[key]:>{width}d}" for key in classes)
                     + f"{len(by_stage[stage]):8d}")
    lines.append("")

    lines.append("Needing scene by class (cells)")
    needs = [scene for scene in SCENES if scene in by_need] + (["surplus"] if "surplus" in by_need else [])
    lines.append(f"  {'':{width}}" + "".join(f"{need:>10}" for need in needs))
    for key in classes:
        counts = Counter(cell["need"] for cell in by_class[key])
        lines.append(f"  {key:{width}}" + "".join(f"{counts[need]:10d}" for need in needs))
    lines.append("")

    lines.append("Needed cells in their needing scene, by class: quartiles (25%, median, 75%), ps")
    lines.append(f"  {'':{width}} {'cells':>6}   {'skew':>26}   {'data delay without hold':>26}"
                 f"   {'slack without hold':>26}")
    for key in classes:
        members = [cell for cell in by_class[key] if cell["need"] != "surplus"]
        if not members:
            continue
        figures = []
        for field in ("skew_ps", "data_delay_ps", "slack_without_ps"):
            low, middle, high = quartiles([cell["paths"][cell["need"]][field] for cell in members])
            figures.append(f"{low:8.2f} {middle:8.2f} {high:8.2f}")
        lines.append(f"  {key:{width}} {len(members):6d}   " + "   ".join(figures))
    surplus = by_need.get("surplus", [])
    lines.append("")
    lines.append(f"Surplus cells (no scene needs them on this layout): {len(surplus)}, "
                 f"{sum(cell['area'] for cell in surplus):.3f} um2")
    if surplus:
        lines.append(f"  {'':{width}} {'cells':>6}   tightest slack without hold cells (25%, median, 75%), ps")
        for key in classes:
            members = [cell for cell in surplus if cell["class"] == key]
            if members:
                low, middle, high = quartiles([cell["paths"][cell["tightest"]]["slack_without_ps"]
                                               for cell in members])
                lines.append(f"  {key:{width}} {len(members):6d}   {low:8.2f} {middle:8.2f} {high:8.2f}")
    lines.append("")
    lines.append("Slack without hold cells = slack of the worst hold path through the cell less the cell delay"
                 " (input to output) of every hold cell on that path; skew = capture clock arrival less launch"
                 " clock arrival; data delay = data arrival less launch clock arrival less those hold cells' delay.")
    with open(path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    return lines


def labelled(text):
    label, _, path = text.partition("=")
    if not label or not path:
        raise argparse.ArgumentTypeError(f"{text} is not LABEL=FILE")
    return label, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--names", type=labelled, action="append", required=True,
                        help="LABEL=FILE of a checkpoint's hold cells, oldest first; the last is the layout")
    parser.add_argument("--scene", action="append", required=True, help="table of one scene, six in all")
    parser.add_argument("--table", required=True, help="per-cell table to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    args = parser.parse_args()
    try:
        stage_labels, cells, worst, scenes = census(args.names, args.scene)
        write_table(args.table, cells)
        lines = write_summary(args.summary, stage_labels, cells, worst, scenes, args.names, args.scene)
    except CensusError as error:
        print(f"hold census: FAIL {error}")
        return 1
    print("\n".join(lines))
    print(f"hold census: {len(cells)} cells in {args.table}, summary in {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
