"""Hold budgets of the partition's paths between its clock trees in shift mode.

Reads the worst flat hold slack of each copy's paths from one tree into another
(tree_budgets.tcl, one file a corner) and the copies' pin arrivals from the pin
spread report, and gives each ordered pair of pins its budget: the flat slack
with the pin skew (the capture pin's arrival less the launch pin's) added back,
and the least over the copies. The flow's shift-mode trim (flow/txbf/
shift_trim.tcl) holds these budgets as numbers; this writes them again from a
build. Any line that does not parse stops it.
"""
import argparse
import re
import sys

CORNERS = {"SS": "slow", "FF": "fast"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-spread", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("slacks", nargs="+", help="CORNER=FILE from tree_budgets.tcl")
    args = parser.parse_args()

    arrivals = {}
    row = re.compile(r"^(u_beam\d)\s+shift\s+(SS|FF)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s")
    with open(args.pin_spread) as file:
        for line in file:
            match = row.match(line)
            if match:
                copy, corner = match.group(1), match.group(2)
                arrivals[copy, corner] = dict(zip(("core_clk", "half_clk", "qtr_clk"),
                                                  map(float, match.group(3, 4, 5))))
    if not arrivals:
        sys.exit(f"{args.pin_spread}: no shift-mode pin arrivals")

    lines = [f"hold budgets of the partition's paths between trees, shift mode; slacks from "
             f"{', '.join(args.slacks)}; pin arrivals from {args.pin_spread}", "",
             f"{'corner':6} {'copy':8} {'launch':9} {'capture':9} {'slack ps':>9} {'skew ps':>8} "
             f"{'budget ps':>10}  endpoint"]
    budgets = {}
    for item in args.slacks:
        corner, _, name = item.partition("=")
        if corner not in CORNERS:
            sys.exit(f"{item}: corner not SS or FF")
        with open(name) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"{name}: unparsed line: {line.rstrip()}")
                copy, launch, capture, slack, endpoint = fields
                if slack == "none":
                    lines.append(f"{corner:6} {copy:8} {launch:9} {capture:9} {'none':>9}")
                    continue
                if (copy, corner) not in arrivals:
                    sys.exit(f"{args.pin_spread}: no shift-mode arrivals of {copy} at {corner}")
                pins = arrivals[copy, corner]
                skew = pins[capture] - pins[launch]
                budget = float(slack) + skew
                key = (corner, launch, capture)
                budgets[key] = min(budgets.get(key, budget), budget)
                lines.append(f"{corner:6} {copy:8} {launch:9} {capture:9} {float(slack):9.1f} {skew:8.1f} "
                             f"{budget:10.1f}  {endpoint}")
    lines += ["", "least budget over the copies, as shift_trim.tcl holds them:"]
    for corner in CORNERS:
        pairs = [f"{{{launch} {capture}}} {budget:.1f}" for (c, launch, capture), budget in sorted(budgets.items())
                 if c == corner]
        lines.append(f"  {CORNERS[corner]} {{{' '.join(pairs)}}}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))


if __name__ == "__main__":
    main()
