import argparse
import os
import sys

import sessions

CLASSES = {
    "ports": "top ports",
    "partition": "partition pins",
    "sram": "SRAM pins",
    "clock": "clock muxes and dividers",
    "register": "register to register",
    "other": "other",
}
ENDS = {"port": "ports", "partition": "partition", "sram": "sram", "clock": "clock", "register_clock": "other"}
STARTS = {"port": "ports", "partition": "partition", "sram": "sram", "register": "register", "clock": "other",
          "constant": "other"}
STOPS = ("port", "partition", "sram", "clock", "register", "register_clock", "logic")

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--cells", required=True, help="instance name patterns of the hold buffers")
parser.add_argument("directories", nargs="+")
arguments = parser.parse_args()


def kinds(text, path):
    if text == "none":
        return {}
    found = {}
    for item in text.split(","):
        kind, _, pin = item.partition("=")
        if not pin:
            raise sessions.Unread(f"unparsed cone in {path}: {item}")
        found[kind] = pin
    return found


# one session's buffers: cell, first pins past the buffers, ends, starts and slack
def buffers(directory):
    path = os.path.join(directory, "buffers.txt")
    found = {}
    patterns = {}
    cells = None
    for row in sessions.rows(path, {2, 3, 7}):
        if row[0] == "cells" and len(row) == 2:
            cells = int(sessions.number(row[1], path))
        elif row[0] == "pattern" and len(row) == 3:
            patterns[row[1]] = int(sessions.number(row[2], path))
        elif row[0] == "buffer" and len(row) == 7:
            _, name, cell, stops, ends, starts, slack = row
            stops = [] if stops == "none" else stops.split(",")
            for kind in stops:
                if kind not in STOPS:
                    raise sessions.Unread(f"unparsed pin kind in {path}: {kind}")
            ends, starts = kinds(ends, path), kinds(starts, path)
            for kind in ends:
                if kind not in ENDS and kind != "register":
                    raise sessions.Unread(f"unparsed end kind in {path}: {kind}")
            for kind in starts:
                if kind not in STARTS:
                    raise sessions.Unread(f"unparsed start kind in {path}: {kind}")
            slack = None if slack == "none" else sessions.number(slack, path)
            found[name] = (cell, tuple(stops), ends, starts, slack)
        else:
            raise sessions.Unread(f"unparsed line in {path}: {' '.join(row)}")
    if cells is None:
        raise sessions.Unread(f"no cell count in {path}")
    return cells, patterns, found


# the classes a buffer pads: each end's, and for a register its starts'
def classes(ends, starts):
    found = set()
    for kind in ends:
        if kind == "register":
            found |= {STARTS[start] for start in starts} or {"other"}
        else:
            found.add(ENDS[kind])
    return found


try:
    sessions_found = []
    for directory in arguments.directories:
        found = sessions.inputs(directory)
        sessions_found.append((f"{found['mode'][0]} {found['corner'][0]}", *buffers(directory)))
    where, cells, patterns, first = sessions_found[0]
    for other, _, other_patterns, found in sessions_found[1:]:
        if other_patterns != patterns or {name: value[:4] for name, value in found.items()} != \
                {name: value[:4] for name, value in first.items()}:
            raise sessions.Unread(f"the hold buffers or their cones differ between {where} and {other}")
    for pattern in arguments.cells.split():
        if pattern not in patterns:
            raise sessions.Unread(f"no count of the hold buffers {pattern} in {arguments.directories[0]}")
except (sessions.Unread, OSError, ValueError) as error:
    sys.exit(sessions.unread(arguments.report, error))

checks = []
lines = [sessions.header("hold buffers by the class of the endpoint they pad, in OpenSTA", arguments.directories)
         + "; txbf_beam as a Liberty macro", ""]

total = len(first)
lines.append(f"{total} hold buffers among the top's {cells} cells ({100 * total / max(cells, 1):.1f}%): "
             + ", ".join(f"{patterns[pattern]} {pattern}" for pattern in arguments.cells.split()) + ".")
for pattern in arguments.cells.split():
    checks.append((patterns[pattern] > 0, f"hold buffers {pattern}", f"{patterns[pattern]} found"))
lines.append("")

# first pins past the buffers
stopped = {}
for cell, stops, ends, starts, slack in first.values():
    for kind in stops:
        stopped[kind] = stopped.get(kind, 0) + 1
lines.append("Walked through buffers alone, the buffers first reach these pins (a buffer can reach several):")
lines.append(f"{'pin':<16} {'buffers':>8}")
for kind in STOPS:
    if kind in stopped:
        lines.append(f"{kind.replace('_', ' '):<16} {stopped[kind]:>8}")
lines.append("")
lines.append("A buffer that reaches logic is followed through it, to the first register, SRAM, partition pin, clock "
             "mux or divider input, or output port. A buffer that ends at a register is classed by where the "
             "register's data starts, back through logic: at a top input port, a partition or SRAM output, "
             "or a top register.")
lines.append("")

# classes
attributed = {}
unattributed = []
for name, (cell, stops, ends, starts, slack) in first.items():
    found = classes(ends, starts)
    if not found:
        unattributed.append(name)
    else:
        attributed[name] = found
alone = {key: 0 for key in CLASSES}
shared = {key: 0 for key in CLASSES}
mixes = {}
for found in attributed.values():
    for key in found:
        (alone if len(found) == 1 else shared)[key] += 1
    if len(found) > 1:
        mix = " and ".join(CLASSES[key] for key in CLASSES if key in found)
        mixes[mix] = mixes.get(mix, 0) + 1
lines.append("A buffer whose cone reaches the endpoints of several classes is shared by each of them, and is counted "
             "once among the buffers in several classes.")
lines.append("")
lines.append(f"{'class':<26} {'alone':>6} {'shared':>7}")
for key, label in CLASSES.items():
    lines.append(f"{label:<26} {alone[key]:>6} {shared[key]:>7}")
lines.append(f"{'several classes':<26} {sum(mixes.values()):>6}")
lines.append(f"{'total':<26} {sum(alone.values()) + sum(mixes.values()):>6}")
lines.append("")
if mixes:
    lines.append("Buffers in several classes: " + ", ".join(f"{count} {mix}" for mix, count in
                                                           sorted(mixes.items(), key=lambda item: -item[1])) + ".")
    lines.append("")

# slack by class and session
lines.append("Worst hold slack of the paths through each class's buffers, alone or shared, in ps, with the "
             "number of buffers on a timed path and of those below 0 ps. The delay chains are on the clock paths, "
             "so their slack is that of the paths clocked through them.")
lines.append(f"{'class':<26} " + " ".join(f"{session:>24}" for session, *_ in sessions_found))
lines.append(f"{'':<26} " + " ".join(f"{'worst ps':>9} {'timed':>6} {'below 0':>7}" for _ in sessions_found))
for key, label in CLASSES.items():
    members = [name for name, found in attributed.items() if key in found]
    if not members:
        continue
    cells_text = []
    for session, _, _, found in sessions_found:
        slacks = [found[name][4] for name in members if found[name][4] is not None]
        if slacks:
            cells_text.append(f"{min(slacks):+9.1f} {len(slacks):>6} {sum(slack < 0 for slack in slacks):>7}")
        else:
            cells_text.append(f"{'untimed':>9} {0:>6} {0:>7}")
    lines.append(f"{label:<26} " + " ".join(f"{text:>24}" for text in cells_text))
lines.append("")

# modes
func = [session for session in sessions_found if session[0].startswith("func ")]
shift = [session for session in sessions_found if session[0].startswith("shift ")]
if func and shift:
    lines.append("Buffers by the modes whose hold paths pass them:")
    lines.append(f"{'class':<26} {'func':>6} {'shift only':>11} {'neither':>8}")
    for key, label in CLASSES.items():
        members = [name for name, found in attributed.items() if key in found]
        if not members:
            continue
        timed = lambda sessions_of, name: any(found[name][4] is not None for _, _, _, found in sessions_of)
        in_func = sum(timed(func, name) for name in members)
        in_shift = sum(not timed(func, name) and timed(shift, name) for name in members)
        lines.append(f"{label:<26} {in_func:>6} {in_shift:>11} {len(members) - in_func - in_shift:>8}")
    lines.append("")

checks.append((not unattributed, "attribution",
               f"{len(attributed)} of {total} hold buffers reach an endpoint"
               + (f", none reached from {' '.join(sorted(unattributed)[:5])}" if unattributed else "")))
failed = sessions.verdict(lines, checks)
sessions.write(arguments.report, lines)
sys.exit(1 if failed else 0)
