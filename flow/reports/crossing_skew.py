import argparse
import sys

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--limit", type=float, default=60.0)
parser.add_argument("--instances", default="")
parser.add_argument("--divided", default="half_clk qtr_clk")
parser.add_argument("--sources", default="", help="divider registers, left out of the pairs")
parser.add_argument("directories", nargs="+")
arguments = parser.parse_args()
instances = set(arguments.instances.split())
sources = set(arguments.sources.split())

try:
    corners = []
    for directory in arguments.directories:
        found = sessions.inputs(directory)
        times, _ = sessions.arrivals(directory)
        pairs = sessions.pairs(directory)
        _, dropped = sessions.left_out(times, sources)
        pairs = [pair for pair in pairs if not sessions.source(pair[1], sources) and not sessions.source(pair[3], sources)]
        if not pairs:
            raise sessions.Unread(f"no crossing pair in {directory}/pairs.txt")
        places = {}
        worst = {}
        counts = {}
        for launch_clock, launch, capture_clock, capture in pairs:
            for key in ((launch_clock, launch), (capture_clock, capture)):
                if key not in times:
                    raise sessions.Unread(f"no {key[0]} arrival at {key[1]} in {directory}")
            difference = times[(capture_clock, capture)][1] - times[(launch_clock, launch)][1]
            direction = f"{launch_clock} to {capture_clock}"
            counts[direction] = counts.get(direction, 0) + 1
            if direction not in worst or abs(difference) > abs(worst[direction][0]):
                worst[direction] = (difference, launch, capture)
            source = sessions.level(launch, instances)
            sink = sessions.level(capture, instances)
            if source == sink:
                place = "inside a partition" if source != "top" else "inside the top" if instances else f"inside {found['design'][0]}"
            else:
                place = f"{'top' if source == 'top' else 'partition'} to {'top' if sink == 'top' else 'partition'}"
            places[place] = places.get(place, 0) + 1
        corners.append((found["corner"][0], len(pairs), places, worst, counts))
except (sessions.Unread, OSError, ValueError) as error:
    sys.exit(sessions.unread(arguments.report, error))

lines = [sessions.header("crossing skew in OpenSTA", arguments.directories)
         + "; arrival is the mean of early and late clock latency at a clock pin, capture minus launch", ""]
if sources:
    lines[-1:-1] = ["The divider registers are clocked at the root and make the divided clocks, so pairs with them are "
                    f"left out: {', '.join(dropped)}. Sign-off times their paths."]
lines.append(f"{'corner':<7} {'pairs':>6}  where")
for corner, count, places, _, _ in corners:
    lines.append(f"{corner:<7} {count:>6}  " + ", ".join(f"{places[place]} {place}" for place in sorted(places)))
lines.append("")
lines.append(f"{'corner':<7} {'direction':<20} {'pairs':>6} {'worst ps':>9}  pair (launch clock pin to capture clock pin)")
checks = []
directions = [f"{first} to {second}" for clock in arguments.divided.split()
              for first, second in (("core_clk", clock), (clock, "core_clk"))]
for corner, count, places, worst, counts in corners:
    for direction in directions:
        if direction not in worst:
            checks.append((False, f"crossing skew {corner} {direction}", "no pair found"))
            continue
        difference, launch, capture = worst[direction]
        lines.append(f"{corner:<7} {direction:<20} {counts[direction]:>6} {difference:>+9.1f}  {launch} to {capture}")
        checks.append((abs(difference) <= arguments.limit, f"crossing skew {corner} {direction}",
                       f"{difference:+.1f} ps, worst of {counts[direction]} pairs (limit {arguments.limit:.1f} ps either way)"))
lines.append("")
failed = sessions.verdict(lines, checks)
sessions.write(arguments.report, lines)
sys.exit(1 if failed else 0)
