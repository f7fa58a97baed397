#!/usr/bin/env python3
"""Threshold-voltage report of a netlist, DEF or GDS: instances of each ASAP7 flavour, logic, spare and physical-only cells apart.

Spare cells that an ECO has used are counted apart from the unused ones when their list is given.

Exits 1 on any SLVT instance, and 2 if a file can't be read, holds no cell or lacks a listed used spare.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

# Spare cells for metal ECOs, by the instance prefix that the flow gives them
# (spare(prefix) in the layout settings). Their tie cells count as spare.
SPARE = re.compile(r"^\\?spare\d+_")

# Physical-only cells of the kit, by name prefix
KINDS = {
    "tie": ("TIEHI", "TIELO"),
    "tap": ("TAPCELL",),
    "decap": ("DECAP",),
    "fill": ("FILLER",),
}


ROWS = ("logic", "spare, used", "spare, unused", *KINDS)


def kind_of(cell, instance, used):
    if instance and SPARE.match(instance):
        return "spare, used" if instance.lstrip("\\") in used else "spare, unused"
    for kind, prefixes in KINDS.items():
        if cell.startswith(prefixes):
            return kind
    return "logic"


def masters_of_netlist(text):
    """Masters and names of the instances in structural Verilog."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    found = []
    for module in re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S):
        body = module.split(";", 1)[1] if ";" in module else ""
        for statement in body.split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"):
                if re.match(r"[A-Za-z_]\w*$", words[0]) and "(" in statement:
                    found.append((words[0], words[1].split("(")[0]))
    return found


def masters_of_def(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        return []
    return [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], flags=re.M)]


def masters_of_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    found = []
    for top in layout.top_cells():
        for cell in top.begin_instances_rec():
            found.append(layout.cell(cell.inst_cell().cell_index()).name)
    # A GDS keeps no instance names, so spare cells count with the rest.
    return [(re.sub(r"\$\d+$", "", name), None) for name in found]


def masters_of(path):
    if path.suffix == ".gds":
        return masters_of_gds(path)
    text = path.read_text(errors="replace")
    if path.suffix == ".def":
        return masters_of_def(text)
    return masters_of_netlist(text)


def read_used_spares(path):
    """Instance names and masters of the used spares, one a line."""
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not SPARE.match(fields[0]):
            raise ValueError(f"{path}:{number}: '{line.strip()}' is no spare cell and master")
        used[fields[0].lstrip("\\")] = fields[1]
    return used


def missing_spares(masters, used):
    """Listed spares that the file does not hold with the listed master."""
    held = {instance.lstrip("\\"): master for master, instance in masters if instance}
    return [f"{name} ({master})" for name, master in sorted(used.items()) if held.get(name) != master]


def other_summary(other):
    vias = sum(count for name, count in other.items() if name.startswith("VIA_"))
    entries = [f"{name} {count}" for name, count in sorted(other.items()) if not name.startswith("VIA_")]
    if vias:
        entries.append(f"vias {vias}")
    return ", ".join(entries) or "none"


def print_table(level, path, counts, other):
    print(f"{level}  {path}")

    # handoff.py reads the top's SRAM counts from the line below the file's name, so this stays right after it
    print(f"    other cells (macros, blocks, vias): {other_summary(other)}")

    print(f"  {'cells':<14}" + "".join(f"{flavour:>9}" for flavour in FLAVOURS.values()))
    for kind in ROWS:
        print(f"  {kind:<14}" + "".join(f"{counts[kind, flavour]:>9}" for flavour in FLAVOURS.values()))
    totals = [sum(counts[kind, flavour] for kind in ROWS) for flavour in FLAVOURS.values()]
    print(f"  {'all':<14}" + "".join(f"{total:>9}" for total in totals))
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="netlist (.v), DEF (.def) or GDS (.gds) of one level")
    parser.add_argument("--level", help="name printed in the report, default the file's")
    parser.add_argument("--used-spares", type=Path, help="spare cells of the files' level that an ECO has used, "
                        "one a line with its master")
    arguments = parser.parse_args()

    used = {}
    if arguments.used_spares:
        try:
            used = read_used_spares(arguments.used_spares)
        except (OSError, ValueError) as error:
            print(f"vt_report: can't read the used spares: {error}", file=sys.stderr)
            return 2

    status = 0
    for path in arguments.files:
        try:
            masters = masters_of(path)
        except (OSError, ImportError, RuntimeError) as error:
            print(f"vt_report: can't read {path}: {error}", file=sys.stderr)
            status = max(status, 2)
            continue

        counts = collections.Counter()
        other = collections.Counter()
        slvt = collections.Counter()
        for master, instance in masters:
            cell = KIT_CELL.match(master)
            if not cell:
                other[master] += 1
                continue
            kind = kind_of(cell[1], instance, used)
            counts[kind, FLAVOURS[cell[2]]] += 1
            if cell[2] == "SL":
                slvt[master] += 1
        if not counts:
            print(f"vt_report: {path} holds no cell of the kit", file=sys.stderr)
            status = max(status, 2)
            continue

        print_table(arguments.level or path.parent.name, path, counts, other)
        if path.suffix == ".gds":
            print("  (a GDS names no instance: its spare cells count as logic and tie cells)\n", flush=True)

        # A list that the file does not match belongs to another level or build.
        missing = missing_spares(masters, used) if path.suffix != ".gds" else []
        if missing:
            print(f"vt_report: {path} lacks {len(missing)} of the {len(used)} used spares as listed: "
                  f"{', '.join(missing[:5])}", file=sys.stderr)
            status = max(status, 2)
        if slvt:
            named = ", ".join(f"{master} {count}" for master, count in sorted(slvt.items())[:10])
            print(f"vt_report: {path} holds {sum(slvt.values())} SLVT instances: {named}", file=sys.stderr)
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
