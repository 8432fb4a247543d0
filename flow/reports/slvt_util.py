import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--slvt-limit", type=float, default=28.0)
parser.add_argument("--utilization-limit", action="append", default=[], help="LEVEL=PERCENT")
parser.add_argument("--placed", action="append", default=[], help="LEVEL=ODB, the placed database that the limit reads")
parser.add_argument("--partition", default="txbf_beam")
parser.add_argument("levels", nargs="+", help="LEVEL=ODB")
arguments = parser.parse_args()
limits = {level: float(value) for level, value in (item.split("=") for item in arguments.utilization_limit)}
placed_paths = dict(item.split("=", 1) for item in arguments.placed)
physical = ("TAPCELL", "DECAP", "FILLER")
flavours = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}


def fail(message):
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write(f"FAIL could not be read: {message}\n")
    sys.exit(f"slvt-util: {message}")


def measure(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"no block in {path}")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    figures = {"cells": 0, "area": 0.0, "macro area": 0.0, "copies": 0, "unplaced": 0,
               "core": core.dx() * core.dy() / dbu**2, "LVT": 0, "SLVT": 0, "RVT": 0, "other": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            figures["macro area"] += area
            figures["copies"] += name == arguments.partition
            continue
        if not master.getType().startswith("CORE") or name.startswith(physical):
            continue
        figures["cells"] += 1
        figures["area"] += area
        figures["unplaced"] += not inst.isPlaced()
        flavour = next((flavour for suffix, flavour in flavours.items() if name.endswith(suffix)), None)
        if flavour:
            figures[flavour] += 1
        else:
            figures["other"].append(name)
    if not figures["cells"] or not figures["core"]:
        fail(f"no standard cell or no core in {path}")
    return figures


levels = []
for item in arguments.levels:
    level, path = item.split("=", 1)
    levels.append((level, path, measure(path)))

lines = ["SLVT share and utilization in OpenROAD, read from "
         + ", ".join(f"{level} {path}" for level, path, _ in levels)
         + "; standard cells leave out TAPCELL, DECAP and FILLER cells and macros, utilization is their area "
         "over the core area (less the macros at the top)", ""]
lines.append(f"{'level':<10} {'cells':>7} {'LVT':>7} {'SLVT':>6} {'RVT':>5} {'SLVT %':>7} {'cell um2':>10} "
             f"{'core um2':>10} {'macro um2':>10} {'util %':>7}")
checks = []
by_level = {}
for level, path, figures in levels:
    share = 100 * figures["SLVT"] / figures["cells"]
    space = figures["core"] - figures["macro area"]
    utilization = 100 * figures["area"] / space
    by_level[level] = figures
    lines.append(f"{level:<10} {figures['cells']:>7} {figures['LVT']:>7} {figures['SLVT']:>6} {figures['RVT']:>5} "
                 f"{share:>7.2f} {figures['area']:>10.1f} {figures['core']:>10.1f} {figures['macro area']:>10.1f} "
                 f"{utilization:>7.2f}")
    checks.append((share <= arguments.slvt_limit, f"{level} SLVT share",
                   f"{figures['SLVT']} of {figures['cells']} cells, {share:.2f}% (limit {arguments.slvt_limit:.0f}%)"))
    if level in limits:
        # The outline is sized on the placed standard-cell area, before the clock
        # tree and hold buffers, so the limit reads the placed database.
        if level not in placed_paths:
            fail(f"no placed database for the {level} utilization limit")
        placed = measure(placed_paths[level])
        at_placement = 100 * placed["area"] / (placed["core"] - placed["macro area"])
        checks.append((at_placement <= limits[level], f"{level} utilization",
                       f"{at_placement:.2f}% of the core placed ({placed_paths[level]}, {placed['cells']} cells, "
                       f"{placed['area']:.1f} um2; limit {limits[level]:.0f}%), {utilization:.2f}% routed ({path})"))
    else:
        lines[-1] += ", no utilization limit"
    if figures["other"] or figures["unplaced"]:
        checks.append((False, f"{level} cells", f"{len(figures['other'])} of no known flavour "
                       f"({' '.join(sorted(set(figures['other']))[:4])}), {figures['unplaced']} unplaced"))
if arguments.partition in by_level and len(by_level) > 1:
    copies = sum(figures["copies"] for figures in by_level.values())
    partition = by_level[arguments.partition]
    cells = sum(figures["cells"] for level, figures in by_level.items() if level != arguments.partition) \
        + copies * partition["cells"]
    slvt = sum(figures["SLVT"] for level, figures in by_level.items() if level != arguments.partition) \
        + copies * partition["SLVT"]
    lines.append(f"{'flat':<10} {cells:>7} {'':>7} {slvt:>6} {'':>5} {100 * slvt / cells:>7.2f}  "
                 f"top and {copies} partition copies")
    checks.append((100 * slvt / cells <= arguments.slvt_limit and copies > 0, "flat SLVT share",
                   f"{100 * slvt / cells:.2f}% over {copies} partition copies and the top (limit {arguments.slvt_limit:.0f}%)"))
lines.append("")
failed = 0
for ok, name, detail in checks:
    lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failed += not ok
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
