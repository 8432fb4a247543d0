import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--level", action="append", default=[], help="LEVEL=ODB=LAYOUT=LAYERS")
parser.add_argument("--stub", type=float, required=True)
parser.add_argument("--leaf", type=float, required=True)
parser.add_argument("--congestion", required=True, help="LEVEL=MARKERS=TABLE, the level that holds the SRAMs")
parser.add_argument("--band", type=float, default=4.0)
parser.add_argument("--context", action="append", default=[], help="LEVEL=MARKERS=TABLE, overflow reported only")
arguments = parser.parse_args()


class Unread(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise Unread(f"no {path}")
    found = {"layers": [], "far": [], "srams": []}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "nets" and len(fields) == 4:
                found["nets"], found["unrouted"] = int(fields[1]), int(fields[2])
                found["unrouted names"] = fields[3]
            elif fields[0] == "layer" and len(fields) == 5 and re.fullmatch(r"M\d+", fields[1]):
                found["layers"].append((fields[1], *map(float, fields[2:])))
            elif fields[0] == "far" and len(fields) == 6:
                found["far"].append((fields[1], fields[2], *map(float, fields[3:])))
            elif fields[0] == "sram" and len(fields) == 6:
                found["srams"].append((fields[1], fields[2], *map(float, fields[3:])))
            else:
                raise Unread(f"unparsed line in {path}: {line.strip()}")
    if "nets" not in found:
        raise Unread(f"no clock net count in {path}")
    return found


# the markers of a global_route congestion report, one block each
def read_congestion(path):
    if not os.path.isfile(path):
        raise Unread(f"no congestion report {path}")
    markers = []
    marker = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if not text:
                continue
            match = re.fullmatch(r"violation type: (.+)", text)
            if match:
                marker = {"type": match.group(1)}
                markers.append(marker)
                continue
            if marker is None:
                raise Unread(f"unparsed line in {path}: {text}")
            match = re.fullmatch(r"srcs:(.*)", text)
            if match:
                marker["sources"] = match.group(1).split()
                continue
            match = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)", text)
            if match:
                marker["capacity"], marker["usage"], marker["overflow"] = map(int, match.groups())
                continue
            match = re.fullmatch(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", text)
            if match:
                marker["box"] = tuple(map(float, match.groups()[:4]))
                marker["layer"] = match.group(5)
                continue
            raise Unread(f"unparsed line in {path}: {text}")
    for marker in markers:
        if "box" not in marker or "overflow" not in marker:
            raise Unread(f"a marker without its box or overflow in {path}")
    return markers


# the total overflow of each final congestion table that global_route logs
def read_table(path):
    if not os.path.isfile(path):
        raise Unread(f"no congestion table {path}")
    totals = []
    with open(path) as table:
        for line in table:
            match = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", line)
            if match:
                totals.append(int(match.group(1)))
    if not totals:
        raise Unread(f"no congestion table in {path}")
    return totals


# overflow from the markers, or from the tables where global_route wrote no
# marker file, which it leaves out when no edge is over its capacity
def overflow(markers_path, table_path):
    if os.path.isfile(markers_path):
        markers = read_congestion(markers_path)
        return markers, sum(marker["overflow"] for marker in markers), f"{len(markers)} markers in {markers_path}"
    totals = read_table(table_path)
    if any(totals):
        raise Unread(f"{table_path} gives overflow {max(totals)}, and there is no {markers_path} to place it")
    return [], 0, f"no marker file, and {len(totals)} final congestion tables in {table_path} with no overflow"


lines = []
checks = []
levels = []
try:
    for item in arguments.level:
        level, odb, path, layers = item.split("=")
        levels.append((level, odb, layers.split(), read_layout(path)))
    sram_level, congestion, congestion_table = arguments.congestion.split("=")
    context = []
    for item in arguments.context:
        level, markers_path, table_path = item.split("=")
        context.append((level, *overflow(markers_path, table_path)[1:]))
except (Unread, OSError, ValueError) as error:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write(f"FAIL could not be read: {error}\n")
    sys.exit(f"layout-review: {error}")

lines.append("layout review R5 and R7: routed databases " + ", ".join(f"{level} {odb}" for level, odb, _, _ in levels)
             + f"; {sram_level} congestion from {congestion} or {congestion_table}")
lines.append("")
lines.append(f"R5 clock wires. A net is a clock net if a pin of it is in the clock network of the func constraints "
             f"(scan_clk started too). Wire on a clock layer is accepted. Below them, wire within "
             f"{arguments.stub:.1f} um of a pin of its net (a stub) is accepted on every net, and a straight piece of "
             f"at most {arguments.leaf:.1f} um on a leaf net (one that drives register, SRAM or partition clock pins "
             f"alone); any other wire counts against the rule.")
lines.append(f"{'level':<10} {'layer':<6} {'wire um':>10} {'share %':>8} {'stub um':>9} {'leaf um':>9} {'outside um':>11}")
for level, odb, layers, found in levels:
    lowest = min(int(name[1:]) for name in layers)
    total = sum(row[1] for row in found["layers"])
    outside = 0.0
    for name, length, near, leaf in found["layers"]:
        stub = near if int(name[1:]) < lowest else 0.0
        leaf = leaf if int(name[1:]) < lowest else 0.0
        off = 0.0 if name in layers else length - stub - leaf
        outside += off
        lines.append(f"{level:<10} {name:<6} {length:>10.1f} {100 * length / total if total else 0:>8.1f} "
                     f"{stub:>9.1f} {leaf:>9.1f} {off:>11.1f}")
    far = sorted((row for row in found["far"] if row[0] not in layers), key=lambda row: -row[2])
    worst = "; ".join(f"{net} {length:.2f} um on {name} at ({x:.2f}, {y:.2f})" for name, net, length, x, y in far[:3])
    detail = (f"{found['nets']} clock nets, {total:.1f} um of wire, {outside:.1f} um off {'-'.join(layers)} "
              f"beyond the stubs and leaf pieces")
    if found["unrouted"]:
        detail += f", {found['unrouted']} without wires ({found['unrouted names']})"
    if outside:
        detail += f", longest {worst}"
    checks.append((total > 0 and outside == 0 and found["unrouted"] == 0, f"R5 {level}", detail))

lines.append("")
lines.append(f"R7 global-route overflow at the SRAM pin faces, {arguments.band:.1f} um either side of the pin edge "
             f"over the pins' height.")
faces = next((found["srams"] for level, _, _, found in levels if level == sram_level), [])
try:
    markers, total, source = overflow(congestion, congestion_table)
except (Unread, OSError, ValueError) as error:
    markers = None
    checks.append((False, "R7", f"not judged, {error}"))
if not faces:
    checks.append((False, "R7", f"not judged, no SRAM found in the {sram_level} database"))
if markers is not None and faces:
    width = max(len(face[0]) for face in faces)
    lines.append(f"{'sram':<{width}} {'side':<5} {'edge x um':>10} {'markers':>8} {'overflow':>9}")
    hit = 0
    for name, side, edge, low, high in faces:
        region = (edge - arguments.band, low, edge + arguments.band, high)
        near = [marker for marker in markers if marker["box"][0] < region[2] and marker["box"][2] > region[0]
                and marker["box"][1] < region[3] and marker["box"][3] > region[1]]
        hit += sum(marker["overflow"] for marker in near)
        lines.append(f"{name:<{width}} {side:<5} {edge:>10.2f} {len(near):>8} {sum(marker['overflow'] for marker in near):>9}")
    checks.append((hit == 0, "R7", f"overflow {hit} at the pin faces of {len(faces)} SRAMs, {total} in all ({source})"))
for level, total, source in context:
    lines.append(f"{level} global route: overflow {total} ({source}), reported only")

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
