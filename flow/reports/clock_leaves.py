import argparse
import os
import sys

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--count", type=int, required=True)
parser.add_argument("directory")
arguments = parser.parse_args()

try:
    inputs = sessions.inputs(arguments.directory)
    leaves = sessions.rows(os.path.join(arguments.directory, "leaves.txt"), {11})
    if not leaves:
        raise sessions.Unread(f"no leaf in {arguments.directory}/leaves.txt")
    for row in leaves:
        for field in (row[1], row[5], row[9], row[10]):
            sessions.number(field, arguments.directory)
except sessions.Unread as error:
    print(f"clock-leaves: {error}")
    sys.exit(1)

lines = [f"slowest clock leaves at {inputs['corner'][0]} in {inputs['mode'][0]} mode, by the largest slew at a register "
         f"or macro clock pin; {' '.join(inputs['netlists'] + inputs['parasitics'][1:])}", ""]
lines.append(f"{'net':32s} {'slew ps':>8s}  {'driver':10s} {'out ps':>7s} {'in ps':>6s} {'loads':>5s} {'macros':>6s} "
             f"{'pin fF':>7s} {'wire fF':>7s}  slowest pin")
for name, slew, pin, cell, master, out_slew, in_slew, loads, macros, pin_cap, wire_cap in leaves[:arguments.count]:
    lines.append(f"{name:32s} {float(slew):8.1f}  {master.split('_')[0]:10s} {float(out_slew):7.1f} {in_slew:>6s} "
                 f"{int(loads):5d} {int(macros):6d} {float(pin_cap):7.2f} {float(wire_cap):7.2f}  {pin}")
lines.append("")
lines.append(f"{len(leaves)} leaf nets; out and in: the slew at the driver's output and input")
os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
