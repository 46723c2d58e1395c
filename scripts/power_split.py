#!/usr/bin/env python3
"""Power of a signed-off layout by group of cells and by kind, with leakage and cell count by Vt.

Reads the signoff command's per-instance power table (power/instances.tsv of its run folder) and
the layout's DEF, which tells clock nets apart. Each SRAM counts at its Liberty power plus the
limits' active figure, as the command's total does; the script fails unless its groups add up to
that total in report.json.
"""

import argparse
import csv
import json
import re
import sys

GROUPS = ["sram", "clock", "register", "logic", "hold", "spare", "physical"]
PHYSICAL = r"(FILLER|TAPCELL|DECAP)"
KINDS = ["switching_w", "internal_w", "leakage_w"]


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    components = text.split("\nCOMPONENTS", 1)
    nets = text.split("\nNETS", 1)
    if len(components) < 2 or len(nets) < 2:
        fail(f"{path} has no COMPONENTS or NETS section")
    masters = {unescape(name): master
               for name, master in re.findall(r"^\s*- (\S+) (\S+)", components[1].split("END COMPONENTS")[0], re.M)}

    # Drivers of clock nets: every cell whose output drives a net of USE CLOCK
    clock_drivers = set()
    for record in nets[1].split("END NETS")[0].split(";"):
        if "USE CLOCK" not in record:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+", 1)[0]):
            if inst != "PIN" and pin in ("Y", "GCLK"):
                clock_drivers.add(unescape(inst))
    return masters, clock_drivers


def group_of(name, master, clock_drivers):
    if master.startswith("fakeram"):
        return "sram"
    if re.match(PHYSICAL, master):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    if name in clock_drivers or master.startswith("ICG"):
        return "clock"
    if re.match(r"(SDF|DFF|DLL|DHL)", master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power/instances.tsv of a signoff run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the run read")
    parser.add_argument("--sram-mw", type=float, required=True, help="limits' power of each SRAM when active")
    args = parser.parse_args()

    masters, clock_drivers = read_def(args.def_file)
    try:
        report = json.load(open(args.report))
        total_mw = float(report["figures"]["power_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.report}: no power_mw figure ({error})")

    power = {group: dict.fromkeys(KINDS, 0.0) for group in GROUPS}
    cells = {group: 0 for group in GROUPS}
    vt_leakage = {}
    vt_count = {}
    try:
        rows = list(csv.DictReader(open(args.power), delimiter="\t"))
    except OSError as error:
        fail(f"{args.power}: {error}")
    if not rows or any(kind not in rows[0] for kind in KINDS + ["instance", "cell"]):
        fail(f"{args.power} lacks the columns instance, cell, {', '.join(KINDS)}")
    for row in rows:
        name, master = row["instance"], row["cell"]
        if masters.get(name, master) != master:
            fail(f"{name} is {master} in the power table and {masters[name]} in the DEF")
        group = group_of(name, master, clock_drivers)
        for kind in KINDS:
            power[group][kind] += float(row[kind])
        cells[group] += 1
        vt = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if vt and group != "physical":
            vt_leakage[vt.group(1)] = vt_leakage.get(vt.group(1), 0.0) + float(row["leakage_w"])
            vt_count[vt.group(1)] = vt_count.get(vt.group(1), 0) + 1
    listed = {row["instance"] for row in rows}
    missing = [name for name, master in masters.items()
               if not re.match(PHYSICAL, master) and name not in listed]
    if missing:
        fail(f"{len(missing)} cells of the DEF have no power row, e.g. {missing[:3]}")

    # Each SRAM is taken as active on top of its Liberty power
    sram_active_w = cells["sram"] * args.sram_mw * 1e-3
    summed_mw = 1e3 * (sum(sum(group.values()) for group in power.values()) + sram_active_w)
    if abs(summed_mw - total_mw) > 1e-4 * total_mw:
        fail(f"groups add up to {summed_mw:.4f} mW, the signoff total is {total_mw:.4f} mW")

    print(f"power at the run's corner and workload: {total_mw:.3f} mW")
    print(f"{'group':<10}{'cells':>8}{'switching':>11}{'internal':>10}{'leakage':>10}{'total':>9}  mW")
    for group in GROUPS:
        values = [1e3 * power[group][kind] for kind in KINDS]
        extra = 1e3 * sram_active_w if group == "sram" else 0.0
        print(f"{group:<10}{cells[group]:>8}{values[0]:>11.3f}{values[1]:>10.3f}{values[2]:>10.4f}{sum(values) + extra:>9.3f}")
    print(f"{'sram active':<10}{cells['sram']:>8}{'':>31}{1e3 * sram_active_w:>9.3f}  ({args.sram_mw} mW each, in the sram total)")
    totals = [1e3 * sum(power[group][kind] for group in GROUPS) for kind in KINDS]
    print(f"{'all':<10}{sum(cells.values()):>8}{totals[0]:>11.3f}{totals[1]:>10.3f}{totals[2]:>10.4f}{summed_mw:>9.3f}")
    standard = sum(vt_count.values())
    print("standard cells by Vt, fillers and taps left out (count, share, leakage mW):")
    for vt in ("L", "R", "SL"):
        print(f"  {vt:<3}{vt_count.get(vt, 0):>8}{100.0 * vt_count.get(vt, 0) / standard:>8.2f}%"
              f"{1e3 * vt_leakage.get(vt, 0.0):>10.4f}")


if __name__ == "__main__":
    main()
