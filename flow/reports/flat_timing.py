import argparse
import os
import re
import sys

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--slack-min", type=float, default=0.0)
parser.add_argument("--unconstrained-max", type=int, default=0)
parser.add_argument("--allow-warning", action="append", default=[])
parser.add_argument("directories", nargs="+")
arguments = parser.parse_args()


def read_check_setup(path):
    found = {}
    kind = None
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.", line.strip())
            if match:
                kind = match.group(2).replace("endpoints", "endpoint").replace("pins", "pin")
                found[kind] = [int(match.group(1)), []]
            elif line.startswith(" ") and kind:
                found[kind][1].append(line.strip())
            elif line.strip():
                raise sessions.Unread(f"unparsed line in {path}: {line.strip()}")
    return found


# warnings of the reader, linker and constraints, by message number
def read_log(path):
    found = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"(Warning|Error)(?: (\d+))?: (.*)", line)
            if match:
                key = f"{match.group(1).lower()} {match.group(2) or ''}".strip()
                found.setdefault(key, []).append(match.group(3).strip())
    return found


try:
    table = []
    health = []
    worst = {"max": None, "min": None}
    failing = {"max": 0, "min": 0}
    unexplained = []
    constraints = []
    warnings = []
    allowed = {}
    for directory in arguments.directories:
        found = sessions.inputs(directory)
        where = f"{found['mode'][0]} {found['corner'][0]}"
        path = os.path.join(directory, "slack.txt")
        groups = {}
        for row in sessions.rows(path, {3, 7}):
            group, kind = row[0], row[1]
            if kind not in ("max", "min"):
                raise sessions.Unread(f"unparsed path kind in {path}: {kind}")
            if row[2] == "none":
                groups.setdefault(group, {})[kind] = None
                continue
            slack, start, end, total, count = sessions.number(row[2], path), row[3], row[4], \
                sessions.number(row[5], path), int(row[6])
            groups.setdefault(group, {})[kind] = (slack, total, count)
            failing[kind] += count
            if worst[kind] is None or slack < worst[kind][0]:
                worst[kind] = (slack, f"{where} {group}, {start} to {end}")
        clocks = [group for group in groups if group not in sessions.OTHER_GROUPS]
        if not clocks:
            raise sessions.Unread(f"no clock group in {path}")
        for group, kinds in groups.items():
            if group not in clocks and kinds.get("max") is None and kinds.get("min") is None:
                continue
            cells = []
            for kind in ("max", "min"):
                if kinds.get(kind) is None:
                    cells += ["-", "-", "-"]
                    if group in clocks:
                        unexplained.append(f"{where} {group} has no {'setup' if kind == 'max' else 'hold'} path")
                else:
                    slack, total, count = kinds[kind]
                    cells += [f"{slack:+.1f}", f"{total:.1f}", str(count)]
            table.append(f"{where:<11} {group:<13} " + " ".join(f"{cell:>9}" for cell in cells))

        path = os.path.join(directory, "annotation.txt")
        counts = {}
        loose = 0
        for row in sessions.rows(path, {2, 3}):
            if row[0] == "count":
                counts[row[1]] = int(row[2])
            elif row[0] == "driver" and int(row[2]) == 0:
                loose += 1
            else:
                unexplained.append(f"{where} unannotated {row[1]} ({row[0]}, {row[-1]} loads)")
        if set(counts) != {"unannotated", "partially unannotated"}:
            raise sessions.Unread(f"no annotation counts in {path}")
        if counts["partially unannotated"]:
            unexplained.append(f"{where} {counts['partially unannotated']} partially unannotated drivers")

        setup = read_check_setup(os.path.join(directory, "check_setup.txt"))
        open_ends = setup.get("unconstrained endpoint", [0, []])[0]
        unclocked = sum(count for kind, (count, _) in setup.items() if kind != "unconstrained endpoint")
        if open_ends > arguments.unconstrained_max or unclocked:
            constraints.append(f"{where}: " + ", ".join(f"{count} {kind}s ({' '.join(names[:3])})"
                                                           for kind, (count, names) in setup.items()))

        log = read_log(os.path.join(directory, "session.log"))
        shown = [key for key in log if key not in arguments.allow_warning]
        for key in log:
            if key in arguments.allow_warning:
                allowed.setdefault(key, [0, log[key][0]])[0] += len(log[key])
        for key in shown:
            warnings.append(f"{where} {key} x{len(log[key])}: {log[key][0]}")
        health.append(f"{where:<11} {counts['unannotated']:>11} {loose:>12} {counts['partially unannotated']:>7} "
                      f"{open_ends:>13} {unclocked:>9} {sum(len(log[key]) for key in shown):>8}")
except (sessions.Unread, OSError, ValueError) as error:
    sys.exit(sessions.unread(arguments.report, error))

lines = [sessions.header("flat timing in OpenSTA", arguments.directories), ""]
lines.append(f"{'session':<11} {'group':<13} " + " ".join(f"{cell:>9}" for cell in
             ["setup WNS", "TNS", "failing", "hold WNS", "TNS", "failing"]))
lines += table
lines.append("")
lines.append(f"{'session':<11} {'unannotated':>11} {'of no load':>12} {'partial':>7} {'unconstrained':>13} "
             f"{'unclocked':>9} {'warnings':>8}")
lines += health
for key, (count, text) in allowed.items():
    lines.append(f"allowed {key} x{count} over the sessions: {text}")
lines.append("")
checks = []
for kind, name in (("max", "setup"), ("min", "hold")):
    slack, where = worst[kind]
    checks.append((slack >= arguments.slack_min, f"flat {name} slack",
                   f"worst {slack:+.1f} ps at {where}, {failing[kind]} failing endpoints "
                   f"(limit {arguments.slack_min:+.1f} ps)"))
checks.append((not unexplained, "flat annotation and paths",
               "every loaded net annotated, every clock timed for setup and hold" if not unexplained
               else "; ".join(unexplained[:6])))
checks.append((not constraints, "flat constraints",
               f"at most {arguments.unconstrained_max} unconstrained endpoints and no unclocked register"
               if not constraints else "; ".join(constraints)))
checks.append((not warnings, "flat reading",
               "no warning from the readers, the link or the constraints"
               + (f" beyond those allowed ({', '.join(arguments.allow_warning)})" if arguments.allow_warning else "")
               if not warnings else "; ".join(warnings[:6])))
failed = sessions.verdict(lines, checks)
sessions.write(arguments.report, lines)
sys.exit(1 if failed else 0)
