import argparse
import re
import subprocess
import sys

MARGIN = 256


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"chain (\d+) flops (\d+) inverters (\d+)", line.strip())
            if not match:
                raise SystemExit(f"scan: unparsed line in {path}: {line.strip()}")
            chain, flops, inverters = map(int, match.groups())
            chains[chain] = (flops, inverters)
    if not chains:
        raise SystemExit(f"scan: no chain in {path}")
    return chains


def read_trace(path, cycles):
    inputs = []
    outputs = []
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != len(fields[1]):
                raise SystemExit(f"scan: unparsed trace line: {line.strip()}")
            inputs.append(fields[0][::-1])
            outputs.append(fields[1][::-1])
    if len(inputs) != cycles:
        raise SystemExit(f"scan: trace has {len(inputs)} cycles, {cycles} were shifted")
    return inputs, outputs


# the smallest delay at which the output repeats the input, either way up
def measure(inputs, outputs, chain, longest):
    bits_in = [line[chain] for line in inputs]
    bits_out = [line[chain] for line in outputs]
    for delay in range(1, longest + 1):
        for inverted in (False, True):
            flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
            if all(bits_out[t] == flip.get(bits_in[t - delay]) for t in range(delay, len(bits_in))):
                return delay, inverted
    return None, None


# a macro of the top is simulated as an empty module with the ports of its RTL
def stub(arguments):
    with open(arguments.rtl) as rtl:
        text = rtl.read()
    match = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"scan: no module header in {arguments.rtl}")
    with open(arguments.out, "w") as out:
        out.write(match.group(0) + "\nendmodule\n")


# the bad input: one flop's scan input moved to the net before its
# predecessor, so the chain skips a flop
def bypass(arguments):
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    flops = []
    for match in re.finditer(r"\b(SDFH\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        flops.append((match, pins))
    driver = {pins["QN"].strip(): pins for match, pins in flops}
    for match, pins in flops[len(flops) // 2:]:
        before = driver.get(pins["SI"].strip())
        if before is None:
            continue
        block = match.group(0)
        changed = block.replace(f".SI({pins['SI']})", f".SI({before['SI']})")
        if changed == block:
            continue
        with open(arguments.out, "w") as out:
            out.write(text[:match.start()] + changed + text[match.end():])
        print(f"scan: {match.group(2).strip()} now takes its scan input from {before['SI'].strip()}")
        return 0
    raise SystemExit(f"scan: no chain link to cut in {arguments.netlist}")


def run(arguments):
    chains = read_report(arguments.report)
    wanted = [int(chain) for chain in arguments.chains.split()]
    missing = [chain for chain in wanted if chain not in chains]
    if missing:
        raise SystemExit(f"scan: chains {missing} not in {arguments.report}")

    longest = max(chains[chain][0] for chain in wanted) + MARGIN // 2
    cycles = longest + MARGIN
    command = ["vvp", "-n", arguments.vvp, f"+cycles={cycles}", f"+trace={arguments.trace}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or f"scan: {cycles} cycles shifted" not in result.stdout:
        sys.stdout.write(result.stderr)
        raise SystemExit(f"scan: simulation failed (exit {result.returncode})")

    inputs, outputs = read_trace(arguments.trace, cycles)
    failed = 0
    for chain in wanted:
        flops, inverters = chains[chain]
        expected_inverted = (flops + inverters) % 2 == 1
        delay, inverted = measure(inputs, outputs, chain, longest)
        if delay is None:
            after = [line[chain] for line in outputs[flops:]]
            unknown = sum(bit not in "01" for bit in after)
            verdict = f"FAIL, pattern not found, output unknown in {unknown} of {len(after)} cycles after {flops}"
        elif delay != flops:
            verdict = "FAIL, length differs"
        elif inverted != expected_inverted:
            verdict = "FAIL, wrong polarity"
        else:
            verdict = "ok"
        if verdict != "ok":
            failed += 1
        shown = "none" if delay is None else f"{delay}{' inverted' if inverted else ''}"
        print(f"{arguments.name} chain {chain}: database {flops} flops, measured {shown}, {verdict}")

    if failed:
        print(f"{arguments.name} scan shift: FAIL ({failed} of {len(wanted)} chains)")
        return 1
    print(f"{arguments.name} scan shift: PASS ({len(wanted)} chains, {cycles} cycles)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    stub_command = commands.add_parser("stub")
    stub_command.add_argument("rtl")
    stub_command.add_argument("out")

    bypass_command = commands.add_parser("bypass")
    bypass_command.add_argument("netlist")
    bypass_command.add_argument("out")

    run_command = commands.add_parser("run")
    run_command.add_argument("--name", required=True)
    run_command.add_argument("--vvp", required=True)
    run_command.add_argument("--report", required=True)
    run_command.add_argument("--trace", required=True)
    run_command.add_argument("--chains", required=True)

    arguments = parser.parse_args()
    if arguments.command == "stub":
        stub(arguments)
        return 0
    if arguments.command == "bypass":
        return bypass(arguments)
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
