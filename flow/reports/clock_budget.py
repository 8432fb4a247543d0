import argparse
import sys

import sessions

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--clocks", default="core_clk half_clk qtr_clk reg_clk")
parser.add_argument("--skew-limit", type=float, default=100.0)
parser.add_argument("--insertion-limit", action="append", default=[], help="CLOCK=PS")
parser.add_argument("--instances", default="")
parser.add_argument("--sources", default="", help="divider registers, left out as sinks")
parser.add_argument("directories", nargs="+")
arguments = parser.parse_args()
limits = {clock: float(value) for clock, value in (item.split("=") for item in arguments.insertion_limit)}
instances = set(arguments.instances.split())
sources = set(arguments.sources.split())

try:
    corners = []
    for directory in arguments.directories:
        corner = sessions.inputs(directory)["corner"][0]
        times, stopped = sessions.arrivals(directory)
        times, dropped = sessions.left_out(times, sources)
        if stopped:
            raise sessions.Unread(f"no clock reaches the SRAM pins {' '.join(stopped[:4])} at {corner}")
        sinks = {}
        for (clock, pin), (kind, time) in times.items():
            sinks.setdefault(clock, []).append((time, pin, kind))
        corners.append((corner, sinks))
except (sessions.Unread, OSError, ValueError) as error:
    sys.exit(sessions.unread(arguments.report, error))

lines = [sessions.header("clock skew and insertion in OpenSTA", arguments.directories)
         + "; arrival is the mean of early and late clock latency at each register and SRAM clock pin, "
         "from the clock's port, and from core_clk for the divided clocks", ""]
if sources:
    lines[-1:-1] = ["The divider registers are clocked at the root and make the divided clocks, so they are left out "
                    f"as sinks: {', '.join(dropped)}. Sign-off times their paths."]
lines.append(f"{'clock':<9} {'corner':<6} {'registers':>9} {'srams':>5} {'in top':>7} {'min ps':>8} {'mean ps':>8} "
             f"{'max ps':>8} {'skew ps':>8}  latest sink")
checks = []
for clock in arguments.clocks.split():
    for corner, sinks in corners:
        if clock not in sinks:
            checks.append((False, f"{clock} {corner}", "no sink reached"))
            continue
        found = sorted(sinks[clock])
        early, late = found[0][0], found[-1][0]
        mean = sum(time for time, _, _ in found) / len(found)
        srams = sum(kind == "sram" for _, _, kind in found)
        top = sum(sessions.level(pin, instances) == "top" for _, pin, _ in found) if instances else "-"
        lines.append(f"{clock:<9} {corner:<6} {len(found) - srams:>9} {srams:>5} {top:>7} {early:>8.1f} {mean:>8.1f} "
                     f"{late:>8.1f} {late - early:>8.1f}  {found[-1][1]}")
        checks.append((late - early <= arguments.skew_limit, f"{clock} {corner} skew",
                       f"{late - early:.1f} ps (limit {arguments.skew_limit:.0f} ps)"))
        if clock in limits:
            checks.append((late <= limits[clock], f"{clock} {corner} insertion",
                           f"{late:.1f} ps at most (limit {limits[clock]:.0f} ps)"))
        else:
            lines[-1] += ", no insertion limit"
lines.append("")
failed = sessions.verdict(lines, checks)
sessions.write(arguments.report, lines)
sys.exit(1 if failed else 0)
