import argparse
import os
import sys

import sessions

CORNERS = ("SS", "TT", "FF")

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("directories", nargs="+")
arguments = parser.parse_args()


# port registers and clock means of one session
def session(directory):
    registers = {}
    path = os.path.join(directory, "registers.txt")
    for port, direction, pin, clock, early, late in sessions.rows(path, {6}):
        if direction not in ("input", "output"):
            raise sessions.Unread(f"unparsed direction in {path}: {direction}")
        if clock == "none":
            raise sessions.Unread(f"{pin} of port {port} has no clock arrival in {path}")
        registers[(clock, pin)] = (sessions.number(early, path) + sessions.number(late, path)) / 2
    if not registers:
        raise sessions.Unread(f"no port register in {path}")
    means = {}
    path = os.path.join(directory, "means.txt")
    for clock, count, mean in sessions.rows(path, {3}):
        means[clock] = sessions.number(mean, path)
    return registers, means


try:
    found = {}
    for directory in arguments.directories:
        inputs = sessions.inputs(directory)
        found[(inputs["mode"][0], inputs["corner"][0])] = session(directory)
    modes = sorted({mode for mode, corner in found}, key=lambda mode: mode != "func")
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in found:
                raise sessions.Unread(f"no {mode} session at {corner}")
except sessions.Unread as error:
    print(f"port-arrivals: {error}")
    sys.exit(1)

lines = ["mean clock arrival at the port registers (the registers that a data port reaches or is "
         "reached from, resets left out), the mean of early and late latency from the clock's port, in ps, "
         "in OpenSTA of the top's netlist and SPEF with the partition's Liberty view; "
         + "; ".join(f"{mode} {corner}: {' '.join(found_inputs)}" for (mode, corner), found_inputs in
                     ((key, sessions.inputs(directory)["netlists"] + sessions.inputs(directory)["parasitics"][1:])
                      for key, directory in zip(found, arguments.directories))), ""]
lines.append(f"{'mode':6s} {'clock':9s} {'registers':>9s} " + " ".join(f"{corner + ' ps':>9s}" for corner in CORNERS)
             + "  " + " ".join(f"{'off ' + corner:>9s}" for corner in CORNERS))
for mode in modes:
    clocks = sorted({clock for clock, pin in found[(mode, "SS")][0]})
    for clock in clocks:
        cells = []
        offs = []
        count = None
        for corner in CORNERS:
            registers, means = found[(mode, corner)]
            times = [time for (name, pin), time in registers.items() if name == clock]
            if count is None:
                count = len(times)
            elif count != len(times):
                print(f"port-arrivals: {clock} has {count} port registers at SS and {len(times)} at {corner}")
                sys.exit(1)
            if clock not in means:
                print(f"port-arrivals: no mean of {clock} at {corner}")
                sys.exit(1)
            cells.append(f"{sum(times) / len(times):9.1f}")
            offs.append(f"{max(abs(time - means[clock]) for time in times):9.1f}")
        lines.append(f"{mode:6s} {clock:9s} {count:9d} " + " ".join(cells) + "  " + " ".join(offs))
lines.append("")
lines.append("off: the largest distance of a port register from the mean over all of its clock's registers, "
             "from which the port budgets count")
os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
