#!/usr/bin/env python3
# Netlist copy with two broken chain links. In one chain the middle flop is
# bypassed (the next flop's SI takes its SI net), so that chain is one stage
# shorter and flips polarity. In another the next flop's SI is left open, so
# the chain's scan_out is unknown from then on.

import re
import sys
from pathlib import Path

netlist, chains, out = sys.argv[1], sys.argv[2], sys.argv[3]
bypass_bit, open_bit = int(sys.argv[4]), int(sys.argv[5])
text = Path(netlist).read_text()

chain_flops = {}
chain_header = {}
bit = None
for line in Path(chains).read_text().splitlines():
    header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) \S+", line.strip())
    if header:
        bit = int(header[1])
        chain_header[bit] = (header[2], int(header[3]))
        chain_flops[bit] = []
    elif bit is not None and line.strip():
        chain_flops[bit].append(line.strip().replace("\\", ""))
for wanted in (bypass_bit, open_bit):
    if len(chain_flops.get(wanted, [])) < 3:
        sys.exit(f"scan links: no chain {wanted} of three flops or more in {chains}")


def si_pin(name):
    block = re.search(r"^\s*\w+\s+(?:\\" + re.escape(name) + r" |" + re.escape(name) + r"\s)\s*\(.*?\);",
                      text, re.S | re.M)
    if not block:
        sys.exit(f"scan links: no instance {name} in {netlist}")
    pin = re.search(r"\.SI\(([^)]*)\)", block[0])
    if not pin:
        sys.exit(f"scan links: {name} has no SI pin")
    return block.start() + pin.start(1), block.start() + pin.end(1), pin[1]


def connect(name, net):
    global text
    start, end, _ = si_pin(name)
    text = text[:start] + net + text[end:]


flops = chain_flops[bypass_bit]
middle = len(flops) // 2
connect(flops[middle + 1], si_pin(flops[middle])[2])
print(f"scan links: {flops[middle]} bypassed in chain {bypass_bit}")

# an undeclared net in a port connection is an implicit wire with no driver
flops = chain_flops[open_bit]
middle = len(flops) // 2
connect(flops[middle], "scan_link_open")
print(f"scan links: SI of {flops[middle]} left open in chain {open_bit}")

Path(out).write_text(text)

# report lines that the scan shift check must print for this netlist
clock, length = chain_header[bypass_bit]
before = "inverted" if length % 2 else "true"
after = "inverted" if (length - 1) % 2 else "true"
print(f"expect: ^{bypass_bit} +chain {bypass_bit} +{clock} +{length} +{length - 1} +{before} +{after} +0 +FAIL$")
clock, length = chain_header[open_bit]
polarity = "inverted" if length % 2 else "true"
print(f"expect: ^{open_bit} +chain {open_bit} +{clock} +{length} +none +{polarity} +- +[1-9][0-9]* +FAIL$")
print(f"expect: : FAIL, {len(chain_header) - 2} of {len(chain_header)} chains pass$")
