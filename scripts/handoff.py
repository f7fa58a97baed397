#!/usr/bin/env python3
"""Lays out the hand-off views for chip integration and writes their manifest.

With --inputs it only prints the files that the hand-off is made from.
"""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("moshi_osp", "osp_chan")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
LIBRARY_LISTS = ("lib_ss", "lib_tt", "lib_ff", "lef", "dont_use", "dont_use_synthesis",
                 "buffer_cells", "clock_cells", "hold_cells")
SRAMS = ("fakeram_256x64", "fakeram7_128x64")


def copied_files(build, signoff):
    """Each delivered copy as (place in the hand-off, source)."""
    files = []
    for level in LEVELS:
        files += [
            (f"gds/{level}.gds", f"{build}/{level}/final.gds"),
            (f"netlist/{level}.v", f"{build}/{level}/final.v"),
            (f"netlist/{level}_synth.v", f"{build}/{level}/1_synth.v"),
            (f"lef/{level}.lef", f"{build}/{level}/views/{level}.lef"),
            (f"spef/{level}.spef", f"{signoff[level]}/parasitics/SS.spef"),
        ]
        files += [(f"lib/{level}_{corner}.lib", f"{build}/{level}/views/{level}_{corner}.lib")
                  for corner in CORNERS]
    files += [(f"sdc/moshi_osp_{mode}_{corner}.sdc", f"{build}/moshi_osp/views/moshi_osp_{mode}_{corner}.boundary.sdc")
              for mode in MODES for corner in CORNERS]
    files.append(("sdc/moshi_osp_boundary.v", f"{build}/moshi_osp/views/moshi_osp_boundary.v"))
    files += [(f"lib_setup/{name}.txt", f"{build}/lib/{name}.txt") for name in LIBRARY_LISTS]
    files += [("scripts/lib_setup.sh", "flow/lib_setup.sh"), ("scripts/pin_order.tcl", "scripts/pin_order.tcl")]
    return files


def arrival_files(build):
    return [f"{build}/moshi_osp/views/moshi_osp_{corner}.arrival" for corner in CORNERS]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_path(build, source):
    """The path under which a sign-off run names a file of the release folder.

    A level of the release folder may be a link to another level's build
    folder, such as the ECO top's, which sign-off judged under that name.
    """
    if not source.startswith(f"{build}/"):
        return source
    level, _, rest = source[len(build) + 1:].partition("/")
    link = Path(build) / level
    if link.is_symlink():
        level = Path(os.readlink(link)).name
    return f"build/{level}/{rest}"


def run(command, output):
    result = subprocess.run(command, capture_output=True, text=True)
    Path(output).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"handoff: {' '.join(command)} exited {result.returncode}, see {output}")


def commit_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()
    return head, "modified" if dirty else "clean"


def cell_names(build):
    """Cells of the library set at SS, the SRAM macros aside."""
    names = set()
    for listed in Path(f"{build}/lib/lib_ss.txt").read_text().split():
        for line in Path(listed).read_text(errors="replace").splitlines():
            words = line.replace("(", " ( ").split()
            if len(words) >= 3 and words[0] == "cell" and words[1] == "(":
                names.add(words[2].strip('")'))
    return sorted(name for name in names if name not in SRAMS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="output folder of the level's sign-off run, default BUILD/signoff/LEVEL")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="name of the level's sign-off run")
    parser.add_argument("--release", default="", help="release name for the manifest, such as 1.1")
    parser.add_argument("--inputs", action="store_true", help="print the input files and stop")
    arguments = parser.parse_args()
    build = arguments.build
    signoff = {level: f"{build}/signoff/{level}" for level in LEVELS}
    signoff.update(entry.split("=", 1) for entry in arguments.signoff)

    files = copied_files(build, signoff)
    if arguments.inputs:
        print(" ".join([source for _, source in files] + arrival_files(build)))
        return 0

    missing = [source for _, source in files if not Path(source).is_file()]
    missing += [path for path in arrival_files(build) if not Path(path).is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))
    run_names = dict(entry.split("=", 1) for entry in arguments.run)

    # Sign-off reports, with the digests of the files each run judged
    reports = {}
    for level in LEVELS:
        path = Path(f"{signoff[level]}/report.json")
        if not path.is_file():
            sys.exit(f"handoff: no sign-off report {path}")
        report = json.loads(path.read_text())
        if report.get("verdict") != "PASS":
            sys.exit(f"handoff: the sign-off run in {path} ended {report.get('verdict')}")
        reports[level] = (path, report)

    # The parasitics must come from the run that judged this layout.
    for level in LEVELS:
        path, report = reports[level]
        judged = report["inputs"].get(judged_path(build, f"{build}/{level}/final.def"))
        if judged != sha256(f"{build}/{level}/final.def"):
            sys.exit(f"handoff: {build}/{level}/final.def is not the layout that {path} judged")

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    origin = {}
    for place, source in files:
        target = out / place
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        origin[place] = source

    # Budget reference of the boundary SDC, every corner in one table
    table = ["# clock, corner, reference register, late and early clock arrival (ps) from the block's clock pin,"
             " with BUFx4_ASAP7_75t_R driving it"]
    for corner, path in zip(CORNERS, arrival_files(build)):
        for line in Path(path).read_text().splitlines():
            if line and not line.startswith("#"):
                clock, pin, late, early = line.split()
                table.append(f"{clock:5} {corner}  {pin:50} {late:>9} {early:>9}")
    (out / "sdc/moshi_osp_reference_arrival.txt").write_text("\n".join(table) + "\n")
    origin["sdc/moshi_osp_reference_arrival.txt"] = " ".join(arrival_files(build))

    # Reports of the delivered files
    (out / "reports").mkdir()
    report = []
    for level in LEVELS:
        # The final netlist of a level that an ECO changed is read with the
        # ECO's list of used spare cells, which the other files lack.
        used = Path(build) / level / "spares_used.txt"
        calls = [[str(out / f"netlist/{level}.v")], [str(out / f"netlist/{level}_synth.v"), str(out / f"gds/{level}.gds")]]
        if used.exists():
            calls[0] = ["--used-spares", str(used), *calls[0]]
        for checked in calls:
            result = subprocess.run([sys.executable, "scripts/vt_report.py", "--level", level, *checked],
                                    capture_output=True, text=True)
            report.append(result.stdout + result.stderr)
            if result.returncode != 0:
                (out / "reports/vt_report.txt").write_text("".join(report))
                sys.exit(f"handoff: the Vt report of {level} exited {result.returncode}")
    (out / "reports/vt_report.txt").write_text("".join(report))
    origin["reports/vt_report.txt"] = "scripts/vt_report.py on the netlists and GDS of each level"
    for level in LEVELS:
        run(["tclsh", "scripts/pin_order.tcl", level], out / f"reports/pin_order_{level}.txt")
        origin[f"reports/pin_order_{level}.txt"] = f"tclsh scripts/pin_order.tcl {level}"
    names = cell_names(build)
    (out / "lib_setup/cells.txt").write_text("\n".join(names) + "\n")
    origin["lib_setup/cells.txt"] = f"cell names of {build}/lib/lib_ss.txt"
    if any(not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")) for name in names):
        sys.exit("handoff: the library set holds a cell outside RVT and LVT")

    # Manifest
    head, state = commit_state()
    lines = [
        "Moshi-OSP hand-off for chip integration. This file is written by scripts/handoff.py (make handoff); do not edit it.",
        "",
        f"release    {arguments.release or 'unnamed'}",
        f"commit     {head} ({state})",
    ]
    for level in LEVELS:
        path, report = reports[level]
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        lines.append(f"sign-off   {level}: run {run_names.get(level, 'unnamed')}, {path}, "
                     f"verdict {report['verdict']}, written {written:%Y-%m-%d %H:%M} UTC")
    lines += [
        "",
        "Contents",
        "  gds/        moshi_osp merged with its four osp_chan copies and the kit's RVT and LVT cells, and osp_chan alone,",
        "              streamed with the platform's layer map (asap7.lyt). The SRAMs are empty cells: integration merges",
        f"              the layouts of {' and '.join(SRAMS)} ({count_srams(out)}).",
        "  netlist/    final netlists with scan (LEVEL.v), and the synthesized netlists that equivalence was proven on",
        "              (LEVEL_synth.v).",
        "  lef/        abstracts: signal pins on their edges, supply pins (M9 at the top, M6 in osp_chan), obstructions",
        "              over the die on every layer that the level uses.",
        "  lib/        timing models at SS, TT and FF, each written in a session of its corner from an SDC without",
        "              set_driving_cell, with scan_en and test_mode free, so one model serves func and shift. The top's",
        "              models time the layout with the parasitics of its sign-off run; osp_chan's are the views that",
        "              the top was built and signed off with. Delay arcs carry no OCV derate: apply the 5% of the SDC.",
        "  spef/       one file a level, the parasitics that its sign-off run timed. ASAP7 has one set of RC rules for",
        "              every corner, so SS, TT and FF share this file.",
        "  sdc/        moshi_osp's constraints for each mode (func, shift) and corner, for its timing model in the",
        "              wrapper moshi_osp_boundary.v: the budgets of constraints/moshi_osp.sdc, with each port delay moved",
        "              by the clock arrival at the register that the budgets count from (moshi_osp_reference_arrival.txt).",
        "  reports/    Vt report of every netlist and GDS here, and the pin order of each level by edge, west to east.",
        "  lib_setup/  the library set's lists (RVT and LVT, no SLVT), with every cell name in cells.txt.",
        "  scripts/    the library set-up and pin-order scripts.",
        "",
        f"{'file':42} {'bytes':>11}  {'sha256':64}  origin",
    ]
    judged = {}
    for level in LEVELS:
        for source, digest in reports[level][1]["inputs"].items():
            judged.setdefault(source, []).append((level, digest))
    for path in sorted(p for p in out.rglob("*") if p.is_file()):
        place = str(path.relative_to(out))
        digest = sha256(path)
        source = origin.get(place, "")
        runs = [run_names.get(level, level) for level, judged_digest
                in judged.get(judged_path(build, source), []) if judged_digest == digest]
        runs += [run_names.get(level, level) for level in LEVELS
                 if source.startswith(f"{signoff[level]}/")]
        note = source + (f", of sign-off run {' and '.join(sorted(set(runs)))}" if runs else "")
        for level in LEVELS:
            if not runs and source.startswith((f"{build}/{level}/final.v", f"{build}/{level}/views/{level}.lef",
                                               f"{build}/moshi_osp/views/{level}_")):
                note += f", from the database whose DEF run {run_names.get(level, level)} judged"
        lines.append(f"{place:42} {path.stat().st_size:>11}  {digest}  {note}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(lines)} manifest lines in {out / 'MANIFEST.txt'}")
    return 0


def count_srams(out):
    """SRAM instances under the top, from the Vt report of its GDS."""
    report = (out / "reports/vt_report.txt").read_text().splitlines()
    counts = {}
    for at, line in enumerate(report[:-1]):
        if line.rstrip().endswith("gds/moshi_osp.gds"):
            for part in report[at + 1].split(":", 1)[-1].split(","):
                words = part.split()
                if len(words) == 2 and words[0] in SRAMS:
                    counts[words[0]] = words[1]
    if len(counts) != len(SRAMS):
        sys.exit("handoff: the Vt report of the top's GDS counts no SRAM")
    return " and ".join(f"{counts[name]} {name}" for name in SRAMS) + " instances under the top"


if __name__ == "__main__":
    sys.exit(main())
