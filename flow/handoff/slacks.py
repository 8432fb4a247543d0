import json
import math
import re
import sys
from pathlib import Path

checks = Path(sys.argv[1])
tolerance = float(sys.argv[2])
levels = [argument.split("=", 1) for argument in sys.argv[3:]]
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
modes = ["func", "shift"]


def fail(message):
    sys.exit(f"slacks: {message}")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: {text!r} is no number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is no finite number")
    return value


# sign-off figures
# report.json holds the worst slack of every mode and corner in ns.
def signoff_figures(folder):
    report = Path(folder) / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report}: no figures ({error})")
    found = {}
    for corner, sign in corners.items():
        for mode in modes:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{sign}_ns"
                if key not in figures:
                    fail(f"{report}: no figure {key}")
                found[corner, mode, check] = 1000 * number(figures[key], f"{report} {key}")
    return found


# read-back figures
def readback_figures(design, corner, mode):
    report = checks / f"{design}_{corner}_{mode}.rpt"
    try:
        text = report.read_text()
    except OSError as error:
        fail(f"{report}: {error}")
    found = {}
    for check in ("setup", "hold"):
        lines = re.findall(rf"^worst {check} slack (\S+) ps$", text, re.MULTILINE)
        if len(lines) != 1:
            fail(f"{report}: {len(lines)} lines of worst {check} slack")
        found[check] = number(lines[0], f"{report} worst {check} slack")
    return found


rows = []
gaps = []
for design, folder in levels:
    signoff = signoff_figures(folder)
    for corner in corners:
        for mode in modes:
            readback = readback_figures(design, corner, mode)
            row = [design, corner, mode]
            for check in ("setup", "hold"):
                ours, theirs = readback[check], signoff[corner, mode, check]
                row += [f"{ours:.3f}", f"{theirs:.3f}"]
                if abs(ours - theirs) > tolerance:
                    gaps.append(f"{design} {corner} {mode} {check}: {ours:.3f} ps read back, {theirs:.3f} ps at sign-off")
            rows.append(row)

print("worst slack (ps) on read-back with the hand-off SDC and at sign-off (" + " and ".join(str(Path(folder).resolve()) for _, folder in levels) + ")")
print(f"{'level':<10} {'corner':<8} {'mode':<6} {'setup':>10} {'sign-off':>10} {'hold':>10} {'sign-off':>10}")
for row in rows:
    print(f"{row[0]:<10} {row[1]:<8} {row[2]:<6} " + " ".join(f"{value:>10}" for value in row[3:]))
if gaps:
    fail(f"{len(gaps)} figures differ from sign-off by more than {tolerance} ps: " + "; ".join(gaps))
