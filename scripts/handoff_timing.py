#!/usr/bin/env python3
"""Worst port slack of the top's timing model against its sign-off run, by port group.

An output port ends its own path, so the sign-off run's list of each endpoint's
worst path gives its worst slack. An input port can start only paths that are
not the worst at their endpoints, and then appears there with a larger slack or
not at all, so input groups are read against the routed top timed with the
sign-off run's constraints and parasitics, which must not read above the
sign-off run's list by more than the limit.

Exits 1 where a group differs by more than the limit or is timed on one side only.
"""

import argparse
import re
import sys
from pathlib import Path

# Port groups of the specification, split by direction
GROUPS = [("desc", "input", r"desc_(valid|data)"), ("desc", "output", r"desc_ready")]
for channel in range(4):
    GROUPS += [
        (f"ch{channel} cmd/dat", "output", rf"ch{channel}_(cmd_valid|cmd|dat_valid|dat|dat_last)"),
        (f"ch{channel} cmd/dat", "input", rf"ch{channel}_(cmd_ready|dat_ready)"),
        (f"ch{channel} sts", "input", rf"ch{channel}_(sts_valid|sts)"),
    ]
GROUPS += [
    ("din", "input", r"din_(valid|data|chan|last|req_ready)"),
    ("din", "output", r"din_(ready|req_valid|req)"),
    ("rel", "input", r"rel_ready"),
    ("rel", "output", r"rel_(valid|data)"),
    ("apb", "input", r"apb_(psel|penable|pwrite|paddr|pwdata)"),
    ("apb", "output", r"apb_(prdata|pready|pslverr)"),
]


def group_of(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    for index, (_, group_direction, pattern) in enumerate(GROUPS):
        if group_direction == direction and re.fullmatch(pattern, base):
            return index
    return None


def model_slacks(path):
    """{group: [setup, hold, ports]} from a port table (the model's or the routed top's), in ps."""
    worst = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        port, direction, setup, hold = line.split("\t")
        index = group_of(port, direction)
        if index is None:
            continue
        entry = worst.setdefault(index, [None, None, 0])
        entry[2] += 1
        for side, value in ((0, setup), (1, hold)):
            if value != "-" and (entry[side] is None or float(value) < entry[side]):
                entry[side] = float(value)
    return worst


def signoff_slacks(path):
    """{group: [setup, hold]} from the facts of a sign-off timing run, in ps.

    The run lists each endpoint's worst path, so an input port counts where
    it starts that path and an output port where it ends it.
    """
    rows = [line.rstrip("\n").split("\t") for line in Path(path).read_text().splitlines()]
    directions = {row[1]: row[2] for row in rows if row[0] == "port" and len(row) > 2}
    if not directions:
        sys.exit(f"handoff timing: {path} lists no port")
    worst = {}
    for row in rows:
        if row[0] != "slack" or len(row) < 7:
            continue
        side = 0 if row[1] == "max" else 1
        slack = float(row[4]) * 1000
        for name, direction in ((row[5], "output"), (row[6], "input")):
            if directions.get(name) != direction:
                continue
            index = group_of(name, direction)
            if index is None:
                continue
            entry = worst.setdefault(index, [None, None])
            if entry[side] is None or slack < entry[side]:
                entry[side] = slack
    return worst


def shown(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL_TABLE", "DESIGN_TABLE", "SIGNOFF_TSV"))
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [f"{'corner':6} {'group':12} {'dir':6} {'ports':>5} {'ref':8} "
             f"{'setup model':>11} {'ref':>7} {'diff':>6}  {'hold model':>10} {'ref':>7} {'diff':>6}"]
    problems = []
    for corner, model_path, design_path, signoff_path in arguments.corner:
        for path in (model_path, design_path, signoff_path):
            if not Path(path).is_file():
                sys.exit(f"handoff timing: cannot read {path}")
        model = model_slacks(model_path)
        design = model_slacks(design_path)
        signoff = signoff_slacks(signoff_path)
        for index, (name, direction, _) in enumerate(GROUPS):
            setup, hold, ports = model.get(index, [None, None, 0])
            listed = signoff.get(index, [None, None])
            if direction == "input":
                source = "routed"
                reference = design.get(index, [None, None, 0])[:2]
            else:
                source = "sign-off"
                reference = listed
            cells = []
            for side, (ours, theirs) in enumerate(((setup, reference[0]), (hold, reference[1]))):
                check = "setup" if side == 0 else "hold"
                if ours is None or theirs is None:
                    problems.append(f"{corner} {name} {direction} {check}: timed on one side only")
                    cells += [shown(ours), shown(theirs), "-"]
                    continue
                difference = ours - theirs
                if abs(difference) > arguments.limit:
                    problems.append(f"{corner} {name} {direction} {check}: {difference:+.1f} ps")
                if direction == "input" and listed[side] is not None and theirs - listed[side] > arguments.limit:
                    problems.append(f"{corner} {name} {direction} {check}: the routed top reads "
                                    f"{theirs - listed[side]:+.1f} ps above the sign-off run")
                cells += [shown(ours), shown(theirs), f"{difference:+.1f}"]
            lines.append(f"{corner:6} {name:12} {direction[:3]:6} {ports:>5} {source:8} "
                         f"{cells[0]:>11} {cells[1]:>7} {cells[2]:>6}  {cells[3]:>10} {cells[4]:>7} {cells[5]:>6}")
    verdict = "pass" if not problems else "FAIL, " + "; ".join(problems)
    count = len(arguments.corner)
    lines.append(f"handoff timing: {count} corner{'s' if count > 1 else ''}, limit {arguments.limit:g} ps, {verdict}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
