import argparse
import collections
import re
import sys


def read_lef(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


TOKEN = re.compile(r"\\(\S+)\s*(\[\d+(?::\d+)?\])?|([A-Za-z_][\w$]*)\s*(\[\d+(?::\d+)?\])?|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|([{},])")


def bits(expression, widths):
    result = []
    for match in TOKEN.finditer(expression):
        escaped, escaped_index, plain, plain_index, constant, punctuation = match.groups()
        if punctuation:
            continue
        if constant:
            width = int(constant.split("'")[0])
            result.extend(["const"] * width)
            continue
        name = escaped or plain
        index = escaped_index or plain_index
        if index:
            span = index[1:-1].split(":")
            if len(span) == 1:
                result.append(f"{name}[{span[0]}]")
            else:
                high, low = int(span[0]), int(span[1])
                step = -1 if high >= low else 1
                result.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            result.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        else:
            result.append(name)
    return result


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    widths = {}
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        name = name.lstrip("\\")
        if high:
            widths[name] = (int(high), int(low))
        if kind != "wire":
            ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    cells = []
    sources = []
    pattern = r"((?:^\s*\(\*[^\n]*\*\)\s*\n)*)^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);"
    for attributes, master, name, connections in re.findall(pattern, body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {pin: bits(expression, widths) for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections)}
        cells.append((master, name.lstrip("\\"), pins))
        source = re.search(r'src = "([^":]*)', attributes)
        sources.append("src:" + source.group(1).split("/")[-1] if source else "")
    return cells, sources, ports, widths


# units by instance-name prefix, first match wins
UNITS = {
    "txbf_beam": [
        (r"u_input\.", "input stage"),
        (r"u_step\.", "phase accumulator"),
        (r"four\.u_phase\.", "phase accumulator"),
        (r"lane\[\d\]\.u_lane\.", "ramp lanes"),
        (r"four\.u_collect\.", "output stage"),
    ],
    "txbf": [
        (r"u_clkrst\.", "clock and reset unit"),
        (r"u_ingress\.", "ingress"),
        (r"src:txbf_ingress\.sv", "ingress"),
        (r"u_tables\.", "slope tables"),
        (r"u_regs\.", "register block"),
        (r"u_combine\.", "combine"),
        (r"u_scatter\.", "scatter buffers"),
        (r"u_egress\.", "egress"),
        (r"u_beam\d", "partitions"),
    ],
}

# finer split by register name
STAGES = {
    "txbf_beam": [
        (r"u_input\.(valid|sob|xi|xq|step|slope|gain)\b", "input: capture"),
        (r"u_input\.rounded_", "input: gain products"),
        (r"u_input\.scaled_", "input: carry-propagate add"),
        (r"u_input\.(yi|yq|ysum)\b", "input: saturation, pre-add"),
        (r"u_step\.", "phase: running step, departure"),
        (r"four\.u_phase\.", "phase: element phases, operands"),
        (r"lane\[\d\]\.u_lane\.(sine_q|cosine_q|quadrant)", "lane: phasor lookup"),
        (r"lane\[\d\]\.u_lane\.(c|s_minus_c|minus_c_minus_s)\[", "lane: quadrant, pre-adds"),
        (r"lane\[\d\]\.u_lane\.k\d_", "lane: three products"),
        (r"lane\[\d\]\.u_lane\.z[iq]_upper", "lane: post-add"),
        (r"lane\[\d\]\.u_lane\.sample", "lane: rounding, saturation"),
    ],
    "txbf": [
        (r"u_combine\.(north|south|band_)", "combine: band adds"),
        (r"u_combine\.out_", "combine: final add, rounding"),
    ],
}


def kind_of(master):
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flop"
    if master.startswith("fakeram"):
        return "sram"
    if master.endswith(("_L", "_SL", "_R")) and "_ASAP7_75t" in master:
        return "logic"
    return "block"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", action="store_true", help="split the units by register stage")
    parser.add_argument("--masters", action="store_true", help="list the commonest masters of each label")
    args = parser.parse_args()

    directions = read_lef(args.lef)
    cells, sources, ports, widths = read_netlist(args.netlist, args.top)
    if args.top not in UNITS:
        sys.exit(f"no units for {args.top}")
    rules = UNITS[args.top]
    stage_rules = STAGES[args.top] if args.stages else []

    def classify(name, table):
        for pattern, label in table:
            if re.match(pattern, name):
                return label
        return None

    # drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        if master not in directions:
            sys.exit(f"no LEF direction for {master} ({name})")
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"{master} has no pin {pin} in the LEF")
            for net in nets:
                if net == "const":
                    continue
                if direction == "OUTPUT":
                    driver[net] = index
                else:
                    loads[net].append(index)

    # sink labels from the flops, macros and blocks by name
    label = [None] * len(cells)
    for index, (master, name, pins) in enumerate(cells):
        if kind_of(master) != "logic":
            label[index] = classify(name, stage_rules) or classify(name, rules) or classify(sources[index], rules)
            if label[index] is None:
                sys.exit(f"no unit for {name}")

    # logic takes the label reached by most sinks in its fanout cone
    order = []
    state = [0] * len(cells)
    for root in range(len(cells)):
        if state[root] or kind_of(cells[root][0]) != "logic":
            continue
        stack = [(root, False)]
        while stack:
            index, done = stack.pop()
            if done:
                state[index] = 2
                order.append(index)
                continue
            if state[index]:
                continue
            state[index] = 1
            stack.append((index, True))
            for pin, nets in cells[index][2].items():
                if directions[cells[index][0]][pin] != "OUTPUT":
                    continue
                for net in nets:
                    for load in loads.get(net, []):
                        if kind_of(cells[load][0]) == "logic" and not state[load]:
                            stack.append((load, False))

    sink_bit = {}
    reach = [0] * len(cells)
    for index, (master, name, pins) in enumerate(cells):
        if kind_of(master) in ("flop", "sram"):
            sink_bit[index] = 1 << len(sink_bit)
    label_mask = collections.defaultdict(int)
    for index, bit in sink_bit.items():
        label_mask[label[index]] |= bit
    port_sinks = collections.Counter()
    for index in order:
        master, name, pins = cells[index]
        mask = 0
        for pin, nets in pins.items():
            if directions[master][pin] != "OUTPUT":
                continue
            for net in nets:
                base = net.split("[")[0]
                if ports.get(base) == "output":
                    port_sinks[index] += 1
                for load in loads.get(net, []):
                    mask |= reach[load] if kind_of(cells[load][0]) == "logic" else sink_bit.get(load, 0)
        reach[index] = mask

    shared = 0
    unreached = []
    for index in order:
        if not reach[index]:
            unreached.append(index)
            continue
        counts = {name: bin(reach[index] & mask).count("1") for name, mask in label_mask.items()}
        best = max(sorted(counts), key=lambda name: counts[name])
        if sum(1 for value in counts.values() if value) > 1:
            shared += 1
        label[index] = best

    # logic that reaches only ports or blocks takes the label of its fanin
    for index in reversed(unreached):
        master, name, pins = cells[index]
        fanin = collections.Counter()
        for pin, nets in pins.items():
            if directions[master][pin] == "OUTPUT":
                continue
            for net in nets:
                if net in driver and label[driver[net]]:
                    fanin[label[driver[net]]] += 1
        label[index] = fanin.most_common(1)[0][0] if fanin else "ports and ties"

    table = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    for index, (master, name, pins) in enumerate(cells):
        kind = kind_of(master)
        masters[label[index]][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        table[label[index]][kind] += 1
        if kind == "logic" and re.match(r"(BUF|INV|HB)", master):
            table[label[index]]["buffer"] += 1

    # inverters on a flop's QN
    qn_inverters = 0
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("INV") and any(net in driver and kind_of(cells[driver[net]][0]) == "flop"
                                            for net in pins.get("A", [])):
            qn_inverters += 1

    print(f"netlist {args.netlist}, top {args.top}, {len(cells)} cells")
    print(f"{'unit':40s} {'flops':>7s} {'sram':>5s} {'logic':>7s} {'buf/inv':>7s} {'block':>5s} {'total':>7s}")
    totals = collections.Counter()
    for name in sorted(table):
        row = table[name]
        total = row["flop"] + row["sram"] + row["logic"] + row["block"]
        totals.update(row)
        print(f"{name:40s} {row['flop']:7d} {row['sram']:5d} {row['logic']:7d} {row['buffer']:7d} {row['block']:5d} {total:7d}")
    total = totals["flop"] + totals["sram"] + totals["logic"] + totals["block"]
    print(f"{'total':40s} {totals['flop']:7d} {totals['sram']:5d} {totals['logic']:7d} {totals['buffer']:7d} {totals['block']:5d} {total:7d}")
    if args.masters:
        for name in sorted(masters):
            print(f"{name}: " + ", ".join(f"{master} {count}" for master, count in masters[name].most_common(8)))
    print(f"logic cells whose cone reaches sinks of more than one label: {shared}")
    print(f"logic cells that reach only ports or blocks: {len(unreached)}")
    print(f"inverters fed by a flop output: {qn_inverters}")


if __name__ == "__main__":
    main()
