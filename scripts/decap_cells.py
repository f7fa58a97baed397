#!/usr/bin/env python3
"""Capacitance and leakage of the kit's decap cells, from ngspice runs of their netlists."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = ("R", "L")
CORNERS = ("ss", "tt", "ff")
FREQUENCY = 1e9

# the cells' transistor models, by flavour
MODELS = {"R": ("nmos_rvt", "pmos_rvt"), "L": ("nmos_lvt", "pmos_lvt")}


def corner_conditions(library_tcl):
    """Supply and temperature of each corner, from the first Liberty file of the project's set."""
    text = Path(library_tcl).read_text()
    conditions = {}
    for corner in CORNERS:
        files = re.search(r"set lib_%s \{(.*?)\}" % corner, text)
        if not files:
            raise SystemExit(f"decap_cells: no lib_{corner} in {library_tcl}")
        liberty = Path(files[1].split()[0]).read_text(errors="replace")[:20000]
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", liberty)
        if not voltage or not temperature:
            raise SystemExit(f"decap_cells: no nominal voltage or temperature in {files[1].split()[0]}")
        conditions[corner] = (float(voltage[1]), float(temperature[1]))
    return conditions


def cell_sizes(lef_path):
    text = Path(lef_path).read_text()
    sizes = {}
    for name, width, height in re.findall(r"MACRO (DECAP\w+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def schematic_netlist(cdl_text, cell):
    """The cell's subcircuit from the CDL, transistors renamed for the OSDI model."""
    body = re.search(r"^\.SUBCKT %s\b.*?^\.ENDS" % cell, cdl_text, flags=re.S | re.M | re.I)
    if not body:
        raise SystemExit(f"decap_cells: {cell} not in the CDL netlist")
    return [osdi_device(line) for line in body[0].splitlines()]


def extracted_netlist(sp_text, cell):
    """The cell's extracted view (its parasitic subcircuits and the cell itself)."""
    start = sp_text.find(f"* Design:\t{cell}\n")
    top = re.compile(r"^\.subckt %s\b.*?^\.ends" % cell, flags=re.S | re.M | re.I).search(sp_text, start)
    if start < 0 or not top:
        raise SystemExit(f"decap_cells: {cell} not in the extracted netlist")
    lines = []
    for line in sp_text[start:top.end()].splitlines():
        line = re.sub(r"\s\$.*", "", line).rstrip()
        if line.startswith("*") or line in ("", "+"):
            continue

        # Resistors of 10 micro-ohm in some views stop the operating point: they are raised to 10 milli-ohm.
        resistor = re.match(r"^(r\S*\s+\S+\s+\S+)\s+(\S+)$", line, flags=re.I)
        if resistor and float(resistor[2]) < 0.01:
            line = f"{resistor[1]} 0.01"
        lines.append(osdi_device(line))
    return lines


def osdi_device(line):
    """ngspice takes OSDI devices under names that begin with N, and BSIM-CMG has no W."""
    if re.match(r"^M\w*\s", line, flags=re.I):
        line = "N" + line
        line = re.sub(r"\s+w=\S+", "", line, flags=re.I)
    return line


def bias_nodes(lines, cell, supply):
    """Nodeset of every transistor's inner terminal, so the cross-coupled pair starts in its on state."""
    header = next(line for line in lines if re.match(r"^\.subckt %s\b" % cell, line, flags=re.I))
    ports = [port.lower() for port in header.split()[2:]]
    nodes = {}
    inside = False
    for line in lines:
        if re.match(r"^\.subckt %s\b" % cell, line, flags=re.I):
            inside = True
        elif inside and re.match(r"^\.ends", line, flags=re.I):
            inside = False
        elif inside and line.upper().startswith("N"):
            drain, _, source, _, model = line.split()[1:6]
            rail = "vss" if model.lower().startswith("nmos") else "vdd"
            level = 0.0 if rail == "vss" else supply
            for node in (drain, source):
                if node.lower() != rail and node.lower() not in ports:
                    nodes[f"x1.{node}"] = level
    return nodes


# A shunt of 1e15 ohm on every node helps the operating point of the
# extracted views and adds under 0.1 pA of leakage.
def write_deck(path, title, cell, lines, model_file, supply, temperature, nodes):
    ports = next(line for line in lines if re.match(r"^\.subckt %s\b" % cell, line, flags=re.I)).split()[2:]
    connections = " ".join("vdd" if port.upper() == "VDD" else "0" for port in ports)
    nodeset = " ".join(f"v({node})={level}" for node, level in sorted(nodes.items()))
    deck = [
        title,
        f".include {model_file}",
        *lines,
        ".options rshunt=1e15",
        f".temp {temperature}",
        f"vdd vdd 0 dc {supply} ac 1",
        f"x1 {connections} {cell}",
        f".nodeset {nodeset}",
        ".control",
        "op",
        *[f"print v({node})" for node in sorted(nodes)],
        "let leakage = -i(vdd)",
        "print leakage",
        f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
        f"let capacitance = -imag(i(vdd)) / (2 * pi * {FREQUENCY:g})",
        "let resistance = real(1 / (-i(vdd)))",
        "print capacitance resistance",
        ".endc",
        ".end",
    ]
    path.write_text("\n".join(deck) + "\n")


def run_deck(path, nodes):
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", path.name], cwd=path.parent, env=environment,
                            capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    (path.with_suffix(".log")).write_text(output)
    values = dict(re.findall(r"^(\S+) = (\S+)", output, flags=re.M))
    missing = [name for name in ("leakage", "capacitance", "resistance") if name not in values]
    if result.returncode != 0 or missing:
        raise SystemExit(f"decap_cells: ngspice failed on {path} (exit {result.returncode}, missing {missing})")

    # The pair must hold its on state: every inner node at its rail
    supply = max(nodes.values())
    for node, level in nodes.items():
        value = float(values[f"v({node.lower()})"])
        if abs(value - level) > 0.1 * supply:
            raise SystemExit(f"decap_cells: {path.name}: {node} at {value:.3f} V, not {level} V")
    return float(values["capacitance"]), float(values["resistance"]), float(values["leakage"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--library", default="build/lib/library.tcl", help="the project's library set")
    parser.add_argument("--work", default="build/decap_cells", type=Path)
    parser.add_argument("--out", default="flow/decap_cells.tsv", type=Path)
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    conditions = corner_conditions(arguments.library)
    arguments.work.mkdir(parents=True, exist_ok=True)
    (arguments.work / ".spiceinit").write_text(f"osdi {kit / 'models/osdi/bsimcmg.osdi'}\n")

    rows = []
    for flavour in FLAVOURS:
        cdl = (kit / f"netlist/asap7sc7p5t_28_{flavour}.cdl").read_text()
        extracted = (kit / f"netlist/asap7sc7p5t_28_{flavour}.sp").read_text()
        sizes = cell_sizes(next(Path(arguments.platform, "lef").glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef")))
        cells = sorted(sizes, key=lambda name: (sizes[name][0], name))
        for cell in cells:
            views = {"schematic": schematic_netlist(cdl, cell), "extracted": extracted_netlist(extracted, cell)}
            for corner in CORNERS:
                supply, temperature = conditions[corner]
                model_file = kit / f"models/ngspice/7nm_{corner.upper()}.pm"
                results = {}
                for view, lines in views.items():
                    nodes = bias_nodes(lines, cell, supply)
                    deck = arguments.work / f"{cell}_{corner}_{view}.sp"
                    title = f"{cell} {view} view, {corner.upper()} {supply} V {temperature:g} C, capacitance and leakage"
                    write_deck(deck, title, cell, lines, model_file, supply, temperature, nodes)
                    results[view] = run_deck(deck, nodes)
                capacitance, resistance, leakage = results["extracted"]
                width, height = sizes[cell]
                rows.append([
                    cell, flavour, corner, f"{supply:g}", f"{temperature:g}", f"{width:.3f}", f"{width * height:.5f}",
                    f"{capacitance * 1e15:.4f}", f"{results['schematic'][0] * 1e15:.4f}", f"{resistance:.1f}",
                    f"{leakage * 1e9:.4f}", f"{leakage * supply * 1e9:.4f}",
                ])
                print(f"{cell:<22} {corner}  {capacitance * 1e15:7.3f} fF  {leakage * 1e9:9.4f} nA", flush=True)

    columns = ["cell", "flavour", "corner", "vdd_v", "temp_c", "width_um", "area_um2",
               "cap_ff", "cap_schematic_ff", "esr_ohm", "leakage_na", "leakage_nw"]
    with open(arguments.out, "w") as table:
        table.write("# Generated by scripts/decap_cells.py with ngspice from the ASAP7 cell netlists and "
                    "BSIM-CMG models; do not edit.\n")
        table.write(f"# cap_ff: extracted cell view at {FREQUENCY / 1e9:g} GHz between VDD and VSS; "
                    "cap_schematic_ff: the CDL's transistors alone; esr_ohm: series resistance of the extracted view.\n")
        table.write("# Leakage is the extracted view's DC supply current. Wiring outside the cell is left out.\n")
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"decap_cells: {len(rows)} rows in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
