#!/usr/bin/env python3
# Scan shift bench tables and report for one level's final netlist

import argparse
import re
import sys
from pathlib import Path

# Shift cycles past the longest chain, over which every chain is compared
MARGIN = 256

# Spare flops for metal ECOs are named by the layout's spare prefix, hold
# their scan inputs tied, and belong to no chain. An ECO that uses some of
# them lists them, and a used spare flop may then stand in a chain of the
# level's own.
SPARE = re.compile(r"^\\?spare\d+_")


def read_used_spares(path):
    if not path:
        return {}
    used = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"scan shift: cannot read used spares file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not SPARE.match(fields[0]):
            sys.exit(f"scan shift: {path}:{number}: cannot parse '{line.strip()}' as a spare and its master")
        used[fields[0].lstrip("\\")] = fields[1]
    return used


def read_chains(path):
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"scan shift: cannot read chains file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            fields = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) (true|inverted)", line.strip())
            if not fields:
                sys.exit(f"scan shift: {path}:{number}: cannot parse '{line.strip()}'")
            chains.append({"bit": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                           "inverted": fields[4] == "inverted", "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            sys.exit(f"scan shift: {path}:{number}: cannot parse '{line.strip()}'")
    if not chains:
        sys.exit(f"scan shift: {path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan shift: {path}: chain {chain['bit']} has length {chain['length']} "
                     f"but lists {len(chain['flops'])} flops")
        # a chain of SDFH flops inverts once a stage
        if chain["inverted"] != (chain["length"] % 2 == 1):
            sys.exit(f"scan shift: {path}: chain {chain['bit']} of length {chain['length']} "
                     f"cannot be {'inverted' if chain['inverted'] else 'true'}")
    return chains


def netlist_top(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"scan shift: cannot read netlist {path}: {error.strerror}")
    header = re.search(r"^module\s+(\w+)", text, re.M)
    if not header:
        sys.exit(f"scan shift: no module in {path}")
    body = text[header.start():text.find("endmodule", header.start())]
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return header[1], ports, body


# Every chain at the level's pins, with its name, in scan_in bit order. The
# partitions' chains pass through the top on the bits that its own chains
# leave, four to a partition in instance order.
def level_chains(args, ports, body):
    widths = {name: width for _, name, width in ports}
    if widths.get("scan_in") != widths.get("scan_out") or "scan_in" not in widths:
        sys.exit("scan shift: the netlist has no scan_in and scan_out of one width")
    chains = read_chains(args.chains)
    for chain in chains:
        chain["name"] = f"chain {chain['bit']}"
        chain["own"] = True
    if args.partition:
        module, chains_file = args.partition.split("=", 1)
        inner = read_chains(chains_file)
        instances = sorted(re.findall(rf"^\s*{module}\s+(\S+)\s*\(", body, re.M),
                           key=lambda name: [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", name)])
        own = {chain["bit"] for chain in chains}
        free = [bit for bit in range(widths["scan_in"]) if bit not in own]
        if len(free) != len(instances) * len(inner):
            sys.exit(f"scan shift: {len(free)} scan bits left for {len(instances)} instances "
                     f"of {module} with {len(inner)} chains each")
        for index, bit in enumerate(free):
            source = inner[index % len(inner)]
            chains.append(dict(source, bit=bit, own=False,
                               name=f"{instances[index // len(inner)]} chain {source['bit']}"))

    # The list names the level's own cells, so a partition's chains take no
    # spare flop at all.
    used = args.used
    for chain in chains:
        taken = [flop for flop in chain["flops"]
                 if SPARE.match(flop) and not (chain["own"] and flop.lstrip("\\") in used)]
        if taken:
            listed = ", which is not on the list of used spares" if used and chain["own"] else ""
            sys.exit(f"scan shift: {chain['name']} takes spare flop {taken[0]}{listed}")
    chains.sort(key=lambda chain: chain["bit"])
    bits = [chain["bit"] for chain in chains]
    if bits != list(range(widths["scan_in"])):
        sys.exit(f"scan shift: chains cover bits {bits}, not 0 to {widths['scan_in'] - 1}")
    return chains


def spare_flops(body):
    return [name.lstrip("\\") for master, name in re.findall(r"^\s*(SDFH\w+)\s+(\S+)\s*\(", body, re.M)
            if SPARE.match(name)]


# Every listed spare that is a flop must be a spare flop of the netlist.
def check_used_spares(args, body):
    flops = set(spare_flops(body))
    for name, master in args.used.items():
        if master.startswith("SDFH") and name not in flops:
            sys.exit(f"scan shift: used spare {name} ({master}) is no spare flop of {args.netlist}")


# Spare flops by where they stand: used in a chain, used outside the
# chains, and unused
def spare_summary(args, chains, body):
    in_chains = {flop.lstrip("\\") for chain in chains if chain["own"] for flop in chain["flops"]}
    flops = spare_flops(body)
    used = [name for name in flops if name in args.used]
    return {
        "in the chains": [name for name in used if name in in_chains],
        "outside the chains": [name for name in used if name not in in_chains],
        "unused": [name for name in flops if name not in args.used],
    }


def write_bench(args):
    top, ports, body = netlist_top(args.netlist)
    check_used_spares(args, body)
    chains = level_chains(args, ports, body)
    spares = spare_summary(args, chains, body)
    shift_cycles = max(chain["length"] for chain in chains) + MARGIN
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def table(kind, values):
        return f"  localparam {kind} [CHAIN_COUNT] = '{{{', '.join(values)}}};\n"

    (out / "scan_chains.svh").write_text(
        f"  // {args.chains}{', ' + args.partition if args.partition else ''}\n"
        f"  localparam int CHAIN_COUNT = {len(chains)};\n"
        f"  localparam int SHIFT_CYCLES = {shift_cycles};\n"
        + table("int CHAIN_LENGTH", [str(chain["length"]) for chain in chains])
        + table("bit CHAIN_INVERTED", ["1'b1" if chain["inverted"] else "1'b0" for chain in chains])
        + table("string CHAIN_NAME", [f'"{chain["name"]}"' for chain in chains])
        + table("string CHAIN_CLOCK", [f'"{chain["clock"]}"' for chain in chains]))

    # Shift mode at the pins; every other input is left unknown, so that
    # nothing but the chain can carry a known value to scan_out.
    fixed = {"clk": "clk", "pclk": "pclk", "scan_en": "1'b1", "test_mode": "1'b1",
             "rst_n": "1'b1", "presetn": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    clocks = {chain["clock"] for chain in chains}
    missing = clocks - {name for _, name, _ in ports}
    if missing or not clocks <= {"clk", "pclk"}:
        sys.exit(f"scan shift: chain clocks {sorted(clocks)} are not all ports clk or pclk")
    connections = []
    for direction, name, width in ports:
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'bx)")
        else:
            connections.append(f"    .{name}()")
    (out / "scan_dut.svh").write_text(
        f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    used = (f", {len(spares['in the chains'])} used spare flops in the chains and "
            f"{len(spares['outside the chains'])} outside them" if args.used_spares else "")
    print(f"scan shift: {top}, {len(chains)} chains, {shift_cycles} shift cycles, "
          f"{len(spares['unused'])}{' unused' if args.used_spares else ''} spare flops left out{used}")


def write_report(args):
    top, ports, body = netlist_top(args.netlist)
    check_used_spares(args, body)
    chains = level_chains(args, ports, body)
    spares = spare_summary(args, chains, body)
    try:
        log = Path(args.log).read_text(errors="replace")
    except OSError:
        log = ""
    seen = {}
    for line in log.splitlines():
        fields = re.match(r"scan chain (\d+) name \"([^\"]*)\" clock (\S+) length (\d+) seen (\S+) "
                          r"polarity (\S+) seen (\S+) unknown (\d+) (PASS|FAIL)", line.strip())
        if fields:
            seen[int(fields[1])] = fields
    rows = []
    failures = []
    for chain in chains:
        expected_polarity = "inverted" if chain["inverted"] else "true"
        line = seen.get(chain["bit"])
        if line is None:
            rows.append((chain["bit"], chain["name"], chain["clock"], chain["length"], "-",
                         expected_polarity, "-", "-", "FAIL"))
            failures.append(f"chain {chain['bit']} was not reported by the simulation")
            continue
        result = line[9]
        if int(line[4]) != chain["length"] or line[6] != expected_polarity:
            result = "FAIL"
            failures.append(f"chain {chain['bit']} was simulated against other figures")
        elif result == "FAIL":
            label = f"chain {chain['bit']}"
            if chain["name"] != label:
                label += f" ({chain['name']})"
            failures.append(f"{label}: length {chain['length']} {expected_polarity}, "
                            f"seen {line[5]} {line[7]}, {line[8]} unknown after the fill")
        rows.append((chain["bit"], chain["name"], chain["clock"], chain["length"], line[5],
                     expected_polarity, line[7], line[8], result))
    if args.sim_exit != 0:
        failures.append(f"the simulation ended with exit code {args.sim_exit}")
    if not re.search(r"^scan shift: \d+ chains", log, re.M):
        failures.append("the simulation printed no summary")

    header = ("bit", "chain", "clock", "length", "seen", "polarity", "seen", "unknown", "result")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    text = [f"Scan shift of {top} ({args.netlist}), {len(spares['unused'])}{' unused' if args.used_spares else ''} "
            f"spare flops outside the chains"]
    if args.used_spares:
        for place in ("in the chains", "outside the chains"):
            names = spares[place]
            text.append(f"  used spare flops {place}: {len(names)}{', ' if names else ''}{', '.join(names)}")
    text.append("")
    for row in [header] + rows:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append("")
    passed = sum(row[-1] == "PASS" for row in rows)
    verdict = "PASS" if not failures else "FAIL"
    text.append(f"scan shift {top}: {verdict}, {passed} of {len(rows)} chains pass")
    text.extend(f"  {failure}" for failure in failures)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["bench", "report"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", help="MODULE=CHAINS of a partition whose chains pass through")
    parser.add_argument("--used-spares", help="spare cells that an ECO has used, one a line with its master")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--sim-exit", type=int, default=0)
    args = parser.parse_args()
    args.used = read_used_spares(args.used_spares)
    if args.command == "bench":
        write_bench(args)
        return 0
    return write_report(args)


if __name__ == "__main__":
    sys.exit(main())
