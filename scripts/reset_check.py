#!/usr/bin/env python3
# Reset check bench tables and report for a level's RTL or netlist

import argparse
import re
import sys
from pathlib import Path

# Control outputs by name, and those of them that must stay 0 while no
# input valid has been raised
CONTROL = r"_valid$|_ready$|_last$|_accept$|_defer$|_freed$|_ack$|^apb_pready$|^apb_pslverr$"
QUIET = r"_valid$|_accept$|_defer$|_freed$|_ack$"

# Inputs held low: valids, the APB select and the test controls. Every other
# input, readies included, stays unknown.
LOW = r"_valid$|^apb_psel$|^apb_penable$|^scan_en$|^test_mode$"

PCLK_PORTS = r"^apb_"


def read_ports(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"reset check: cannot read {path}: {error.strerror}")
    header = re.search(rf"^module\s+{top}\b", text, re.M)
    if not header:
        sys.exit(f"reset check: no module {top} in {path}")
    body = text[header.start():text.find("endmodule", header.start())]
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)
    ports = []
    # ANSI ports of the RTL and declarations of the netlist alike
    for direction, width, name in re.findall(
            r"^\s*(input|output)\s+(?:(?:logic|wire)\s+)?(\[[^\]]*\]\s*)?(\w+)\s*[,;)]?\s*$", body, re.M):
        ports.append((direction, name, bool(width)))
    if not ports:
        sys.exit(f"reset check: no ports found for {top} in {path}")
    return ports


def checked_outputs(ports):
    checked = []
    for direction, name, wide in ports:
        if direction == "output" and not wide and re.search(CONTROL, name):
            clock = "pclk" if re.search(PCLK_PORTS, name) else "clk"
            checked.append((name, clock, bool(re.search(QUIET, name))))
    return checked


def write_bench(args):
    ports = read_ports(args.source, args.top)
    names = {name for _, name, _ in ports}
    if "clk" not in names or "rst_n" not in names:
        sys.exit(f"reset check: {args.top} has no clk and rst_n")
    checked = checked_outputs(ports)
    if not checked:
        sys.exit(f"reset check: {args.top} has no control output")

    fixed = {"clk": "clk", "rst_n": "rst_n", "pclk": "pclk", "presetn": "presetn"}
    connections = []
    declarations = []
    checked_names = {name for name, _, _ in checked}
    for direction, name, wide in ports:
        if name in fixed:
            value = fixed[name]
        elif direction == "output":
            value = name if name in checked_names else ""
            if value:
                declarations.append(f"  wire {name};\n")
        elif re.search(LOW, name):
            value = "'0"
        else:
            value = "'x"
        connections.append(f"    .{name}({value})")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tasks = []
    for clock in ("clk", "pclk"):
        calls = [f'    check_output("{name}", {name}, {int(quiet)}, "{clock}", cycle);\n'
                 for name, port_clock, quiet in checked if port_clock == clock]
        tasks.append(f"  task automatic sample_{clock}_outputs(int cycle);\n"
                     + "".join(calls) + "  endtask\n")
    has_pclk = "1'b1" if "presetn" in names else "1'b0"
    (out / "reset_dut.svh").write_text(
        f"  // {args.top} from {args.source}\n"
        f"  localparam bit HAS_PCLK = {has_pclk};\n"
        f"  localparam int CHECKED_COUNT = {len(checked)};\n"
        + "".join(declarations)
        + f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n"
        + "".join(tasks))
    print(f"reset check: {args.top}, {len(checked)} control outputs: "
          + " ".join(name for name, _, _ in checked))


def write_report(args):
    ports = read_ports(args.source, args.top)
    checked = checked_outputs(ports)
    try:
        log = Path(args.log).read_text(errors="replace")
    except OSError:
        log = ""
    results = {}
    for line in log.splitlines():
        fields = re.match(r"reset port (\w+) clock (\S+) rule (\S+) samples (\d+) unknown (\d+) "
                          r"nonzero (\d+) first (\S+) (PASS|FAIL)", line.strip())
        if fields:
            results[fields[1]] = fields
    rows = []
    failures = []
    for name, clock, quiet in checked:
        rule = "zero" if quiet else "known"
        line = results.get(name)
        if line is None:
            rows.append((name, clock, rule, "-", "-", "-", "-", "FAIL"))
            failures.append(f"{name} was not reported by the simulation")
            continue
        if line[2] != clock or line[3] != rule or int(line[4]) == 0:
            failures.append(f"{name} was simulated against another rule or clock")
            rows.append((name, clock, rule, line[4], line[5], line[6], line[7], "FAIL"))
            continue
        if line[8] == "FAIL":
            what = "unknown" if int(line[5]) else "not 0"
            failures.append(f"{name} {what} in {clock} cycle {line[7]} after release "
                            f"({line[5]} unknown, {line[6]} nonzero samples)")
        first = "-" if line[7] == "-1" else line[7]
        rows.append((name, clock, rule, line[4], line[5], line[6], first, line[8]))
    if args.sim_exit != 0:
        failures.append(f"the simulation ended with exit code {args.sim_exit}")
    if not re.search(r"^reset check: \d+ control outputs", log, re.M):
        failures.append("the simulation printed no summary")

    header = ("port", "clock", "rule", "samples", "unknown", "nonzero", "first", "result")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    text = [f"Reset check of {args.top} ({args.source})", ""]
    for row in [header] + rows:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append("")
    summary = re.search(r"^reset check: \d+ control outputs.*$", log, re.M)
    if summary:
        text.append(summary[0])
    passed = sum(row[-1] == "PASS" for row in rows)
    verdict = "PASS" if not failures else "FAIL"
    text.append(f"reset check {args.name}: {verdict}, {passed} of {len(rows)} control outputs pass")
    text.extend(f"  {failure}" for failure in failures)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["bench", "report"])
    parser.add_argument("--source", required=True, help="file that declares the top's ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--sim-exit", type=int, default=0)
    args = parser.parse_args()
    if args.command == "bench":
        write_bench(args)
        return 0
    return write_report(args)


if __name__ == "__main__":
    sys.exit(main())
