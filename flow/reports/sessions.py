import os

OTHER_GROUPS = {"asynchronous", "path delay", "gated clock"}


class Unread(Exception):
    pass


def rows(path, widths):
    if not os.path.isfile(path):
        raise Unread(f"no {path}")
    found = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in widths:
                raise Unread(f"unparsed line in {path}: {line.strip()}")
            found.append(fields)
    return found


def inputs(directory):
    found = {}
    for key, *values in rows(os.path.join(directory, "inputs.txt"), range(2, 100)):
        found[key] = values
    for key in ("mode", "corner", "design", "netlists", "parasitics", "sdc"):
        if key not in found:
            raise Unread(f"{directory}/inputs.txt does not name the {key}")
    return found


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unread(f"not a number in {path}: {text}")


# arrivals by clock and pin, and the SRAM pins that no clock reaches
def arrivals(directory):
    path = os.path.join(directory, "arrivals.txt")
    found = {}
    stopped = []
    for clock, kind, pin, time in rows(path, {4}):
        if kind not in ("register", "sram"):
            raise Unread(f"unparsed sink kind in {path}: {kind}")
        if clock == "none":
            stopped.append(pin)
            continue
        found[(clock, pin)] = (kind, number(time, path))
    if not found:
        raise Unread(f"no clock arrival in {path}")
    return found, stopped


def pairs(directory):
    return [tuple(row) for row in rows(os.path.join(directory, "pairs.txt"), {4})]


# clock pins of the registers that make a clock rather than take it, by register
# name as synthesis leaves it (name, or name$ and the cell type)
def source(pin, sources):
    head = pin.split("/", 1)[0]
    return any(head == name or head.startswith(name + "$") for name in sources)


def left_out(found, sources):
    kept = {key: value for key, value in found.items() if not source(key[1], sources)}
    dropped = sorted(pin for _, pin in set(found) - set(kept))
    for name in sorted(sources):
        if not any(source(pin, {name}) for pin in dropped):
            raise Unread(f"no clock pin of the clock source {name}")
    return kept, dropped


# the partition copy that holds a pin, or the top
def level(pin, instances):
    head = pin.split("/", 1)[0]
    return head if head in instances and "/" in pin else "top"


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def header(title, directories):
    found = [inputs(directory) for directory in directories]
    design = found[0]["design"][0]
    parts = [f"{title} of {design}, netlists {' '.join(found[0]['netlists'])}"]
    corners = {}
    modes = {}
    for session in found:
        corners[session["corner"][0]] = session["parasitics"]
        modes[session["mode"][0]] = session["sdc"]
    for corner, parasitics in corners.items():
        files = {}
        for path, spef in zip(parasitics[0::2], parasitics[1::2]):
            files.setdefault(spef, []).append(design if path == "-" else path)
        parts.append(f"{corner} parasitics " + ", ".join(f"{spef} ({' '.join(paths)})" for spef, paths in files.items()))
    for mode, sdc in modes.items():
        parts.append(f"{mode} sdc {' '.join(sdc)}")
    parts.append("the kit's LVT, SLVT and RVT INVBUF Liberty and fakeram_256x64.lib at each corner")
    return "; ".join(parts)


def verdict(lines, checks):
    failed = 0
    for ok, name, detail in checks:
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    return failed


def unread(path, error):
    write(path, [f"FAIL could not be read: {error}"])
    return 1
