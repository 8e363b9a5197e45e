import argparse
import re
import sys

CHAIN_LIMIT = 600
COMPARED_BITS = 64


class Unreadable(Exception):
    pass


def read_trace(path):
    with open(path) as trace:
        lines = trace.read().splitlines()
    header = re.fullmatch(r"chains (\d+) cycles (\d+)", lines[0]) if lines else None
    if header is None:
        raise Unreadable(f"{path} has no header line")
    chains, cycles = int(header.group(1)), int(header.group(2))
    if lines[-1] != "end":
        raise Unreadable(f"{path} does not end in 'end'")
    inputs, outputs = [], []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) != len(inputs):
            raise Unreadable(f"{path} line {number} not understood: {line!r}")
        try:
            inputs.append(int(fields[1], 16))
            outputs.append(int(fields[2], 16))
        except ValueError:
            raise Unreadable(f"{path} line {number} has a value that is not hexadecimal: {line!r}")
    if len(inputs) != cycles:
        raise Unreadable(f"{path} has {len(inputs)} cycles, its header says {cycles}")
    return chains, inputs, outputs


# The first delay at which the chain end repeats the input, as it is or
# inverted, over every cycle that follows.
def measure(bits_in, bits_out):
    cycles = len(bits_in)
    for delay in range(cycles - COMPARED_BITS):
        flip = bits_out[delay] ^ bits_in[0]
        if all(bits_out[t] == bits_in[t - delay] ^ flip for t in range(delay, cycles)):
            return delay + 1, flip
    return None, None


def read_report(path):
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise Unreadable(f"{path} has no header line")
    for line in lines[1:]:
        match = re.match(r"(\d+)\s+(\S+)\s+(\d+)\s+(inverted|true)\s", line)
        if match is None:
            raise Unreadable(f"{path}: line not understood: {line!r}")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4) == "inverted")
    if not chains:
        raise Unreadable(f"{path} lists no chains")
    return chains


# Scan flops of a module, counted through the netlists' own modules
def scan_flops(netlists, top):
    modules = {}
    for path in netlists:
        with open(path) as netlist:
            text = netlist.read()
        for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
            cells = re.findall(r"^\s+([A-Za-z_][\w$]*)\s+\S+\s*\(", match.group(2), re.M)
            modules[match.group(1)] = cells
    if top not in modules:
        raise Unreadable(f"no netlist defines module {top}")

    def count(name):
        return sum(1 if cell.startswith("SDFH") else count(cell) if cell in modules else 0
                   for cell in modules[name])
    return count(top)


def main():
    parser = argparse.ArgumentParser(description="Judge a scan shift trace against the chain reports.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block-report")
    parser.add_argument("--block-copies", type=int, default=0)
    parser.add_argument("--report-out", required=True)
    options = parser.parse_args()

    chains, inputs, outputs = read_trace(options.trace)
    expected = dict(read_report(options.report))
    if options.block_report:
        block = read_report(options.block_report)
        if options.block_copies < 1:
            raise Unreadable("--block-report needs --block-copies")
        for copy in range(options.block_copies):
            for chain, entry in block.items():
                expected[copy * len(block) + chain] = entry
    flops = scan_flops(options.netlist, options.level)

    problems = []
    rows = []
    total = 0
    for chain in range(chains):
        bits_in = [(value >> chain) & 1 for value in inputs]
        bits_out = [(value >> chain) & 1 for value in outputs]
        length, flip = measure(bits_in, bits_out)
        clock, listed, inverted = expected.get(chain, ("?", None, None))
        if length is None:
            problems.append(f"chain {chain} does not shift")
            rows.append((chain, clock, listed, "none", "", "FAIL"))
            continue
        total += length
        issues = []
        if listed is None:
            issues.append("not in any chain report")
        elif length != listed:
            issues.append(f"{length} flops, report says {listed}")
        if flip != length % 2:
            issues.append("polarity does not follow the flop count")
        if inverted is not None and flip != inverted:
            issues.append("polarity differs from the report")
        if length > CHAIN_LIMIT:
            issues.append(f"longer than {CHAIN_LIMIT}")
        problems.extend(f"chain {chain}: {issue}" for issue in issues)
        rows.append((chain, clock, listed, length, "inverted" if flip else "true", "FAIL" if issues else "pass"))
    if total != flops:
        problems.append(f"chains hold {total} flops, the netlist has {flops} scan flops")
    stray = sorted(set(expected) - set(range(chains)))
    if stray:
        problems.append(f"reports list chains {stray[:4]} that the design does not have")

    with open(options.report_out, "w") as report:
        report.write(f"Scan shift of {options.level}: {chains} chains over {len(inputs)} cycles\n")
        report.write(f"Netlists: {' '.join(options.netlist)}\n\n")
        report.write(f"{'chain':>5}  {'clock':10} {'listed':>6} {'shifts':>6}  {'out is':9} result\n")
        for chain, clock, listed, length, polarity, result in rows:
            report.write(f"{chain:>5}  {clock:10} {listed if listed is not None else '-':>6} {length:>6}  {polarity:9} {result}\n")
        report.write(f"\nscan flops in the netlist {flops}, on the chains {total}\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")

    lengths = [row[3] for row in rows if isinstance(row[3], int)]
    if problems:
        print(f"scan_flush {options.level}: FAIL {len(problems)} problems, first: {problems[0]} ({options.report_out})")
        return 1
    print(f"scan_flush {options.level}: PASS {chains} chains shift {total} scan flops, "
          f"{min(lengths)} to {max(lengths)} a chain ({options.report_out})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"scan_flush: FAIL {error}")
        sys.exit(1)
