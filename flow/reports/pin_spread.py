import argparse
import os
import sys

import sessions

PINS = ("core_clk", "half_clk", "qtr_clk")

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--limit", type=float, default=20.0)
parser.add_argument("--instances", required=True)
parser.add_argument("--scan-clock", default="scan_clk")
parser.add_argument("directories", nargs="+")
arguments = parser.parse_args()
instances = arguments.instances.split()


# rising-edge arrivals at one session's partition pins, by copy and pin
def arrivals(directory, mode):
    path = os.path.join(directory, "arrivals.txt")
    found = {}
    for beam, pin, edge, clock, source, early, late in sessions.rows(path, {7}):
        if pin not in PINS:
            raise sessions.Unread(f"unparsed pin in {path}: {beam}/{pin}")
        if clock == "none":
            found.setdefault(beam, {})[pin] = None
            continue
        expected = pin if mode == "func" else arguments.scan_clock
        if clock != expected:
            raise sessions.Unread(f"{beam}/{pin} carries {clock} in {path}, not {expected}")
        if edge != "rise" or source not in ("rise", "fall"):
            raise sessions.Unread(f"{beam}/{pin} clocks the partition on its {edge} edge from a {source} at "
                                  f"the source in {path}")
        if pin in found.get(beam, {}):
            raise sessions.Unread(f"{beam}/{pin} has more than one arrival in {path}")
        early = sessions.number(early, path)
        late = sessions.number(late, path)
        found.setdefault(beam, {})[pin] = (early, late, (early + late) / 2, source)
    if not found:
        raise sessions.Unread(f"no partition pin in {path}")
    return found


try:
    tables = []
    macros = {}
    for directory in arguments.directories:
        found = sessions.inputs(directory)
        if "macro" not in found:
            raise sessions.Unread(f"{directory}/inputs.txt does not name the partition's Liberty view")
        mode, corner = found["mode"][0], found["corner"][0]
        macros[corner] = found["macro"][0]
        tables.append((mode, corner, arrivals(directory, mode)))
except (sessions.Unread, OSError, ValueError) as error:
    sys.exit(sessions.unread(arguments.report, error))

lines = [sessions.header("partition clock pin spread in OpenSTA", arguments.directories)
         + "; txbf_beam as a Liberty macro, " + ", ".join(f"{path} at {corner}" for corner, path in macros.items())
         + "; arrival is the mean of early and late latency of the rising edge at the pin, which clocks the "
         "partition's registers, from the clock's port and from core_clk for the divided clocks", ""]
lines.append(f"{'copy':<8} {'mode':<6} {'corner':<6} " + " ".join(f"{pin + ' ps':>11}" for pin in PINS)
             + f" {'spread ps':>10}  earliest to latest")
checks = []
inverted = []
for mode, corner, found in tables:
    for beam in sorted(set(instances) | set(found)):
        name = f"{beam} {mode} {corner}"
        if beam not in instances:
            checks.append((False, f"pin spread {name}", "not a partition copy this report expects"))
            continue
        pins = found.get(beam, {})
        missing = [pin for pin in PINS if pins.get(pin) is None]
        if missing:
            checks.append((False, f"pin spread {name}", f"no clock arrival at {', '.join(missing)}"))
            continue
        inverted += [f"{beam}/{pin} {mode} {corner}" for pin in PINS if pins[pin][3] == "fall"]
        ranked = sorted(PINS, key=lambda pin: pins[pin][2])
        spread = pins[ranked[-1]][2] - pins[ranked[0]][2]
        lines.append(f"{beam:<8} {mode:<6} {corner:<6} " + " ".join(f"{pins[pin][2]:>11.1f}" for pin in PINS)
                     + f" {spread:>10.1f}  {ranked[0]} to {ranked[-1]}")
        checks.append((spread <= arguments.limit, f"pin spread {name}",
                       f"{spread:.1f} ps (limit {arguments.limit:.0f} ps)"))
lines.append("")
if inverted:
    lines += [f"The rising edge at these pins comes from the falling edge at the clock's port: {', '.join(inverted)}.", ""]
failed = sessions.verdict(lines, checks)
sessions.write(arguments.report, lines)
sys.exit(1 if failed else 0)
