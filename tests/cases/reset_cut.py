#!/usr/bin/env python3
# Netlist copy in which the flop behind one output port loses its reset: its
# D pin is fed from its own QN, so no reset term reaches it.

import re
import sys
from pathlib import Path

netlist, port, out = sys.argv[1], sys.argv[2], sys.argv[3]
text = Path(netlist).read_text()

instances = []
drivers = {}
for block in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.S | re.M):
    master = block[1]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", block[3]))
    instances.append((block, master, pins))
    for pin in ("Y", "QN"):
        if pin in pins:
            drivers[pins[pin].strip()] = len(instances) - 1

# back from the port through buffers and inverters to the flop
net = port
for _ in range(32):
    if net not in drivers:
        sys.exit(f"reset cut: no driver of {net} in {netlist}")
    block, master, pins = instances[drivers[net]]
    if re.match(r"(SDF|DFF)", master):
        break
    if not re.match(r"(BUF|INV|HB|CKINV)", master):
        sys.exit(f"reset cut: {port} is driven through {master}, not from a flop")
    net = pins["A"].strip()
else:
    sys.exit(f"reset cut: no flop found behind {port}")

name = block[2].strip()
pin = re.search(r"\.D\(([^()]*)\)", block[0])
start = block.start() + pin.start(1)
end = block.start() + pin.end(1)
text = text[:start] + pins["QN"].strip() + text[end:]
Path(out).write_text(text)
print(f"reset cut: {name} drives {port}; its D now takes its own QN ({pins['QN'].strip()})")

# report lines of the reset check on the netlist as built, and on this copy
print(f"baseline: ^{port} .* PASS$")
print(f"expect: ^{port} +\\S+ +\\S+ +[0-9]+ +[1-9][0-9]* +[0-9]+ +[0-9]+ +FAIL$")
print(f"expect: ^  {port} unknown in ")
