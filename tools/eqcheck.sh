#!/usr/bin/env bash
# Equivalence of a level's netlists with its RTL:
#   tools/eqcheck.sh LEVEL SYNTH_NETLIST STAGES OUT [LATER_NETLIST]
#
# The first job proves the synthesized netlist equal to a reference written
# from the RTL, with the SRAMs (and at the top the partitions) as black boxes
# compared at their pins, guided by the synthesis stages. A later netlist of
# the flow is then proved equal to the synthesized one. Scan is held off, and
# the scan outputs are taken off every side, since the chains are stitched
# after synthesis.
set -euo pipefail

level=$1
synth=$2
stages=$3
out=$4
later=${5:-}

# eqcheck refuses paths through symbolic links and inputs in its own folder.
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/rtl/in"
libs=$(for lib in $(grep -v '^#' build/lib/lib_ss.txt); do realpath "$lib"; done)

# Reference from the RTL
sources="rtl/osp_pkg.sv $(ls rtl/macros/*.sv rtl/common/*.sv rtl/chan/*.sv)"
boxes="--blackbox fakeram_256x64 --blackbox fakeram7_128x64"
clocks="['clk']"
if [ "$level" = moshi_osp ]; then
  sources="$sources $(ls rtl/top/*.sv)"
  boxes="$boxes --blackbox osp_chan"
  clocks="['clk', 'pclk']"
fi
gatesyn ref --top "$level" $(for lib in $libs; do echo --lib $lib; done) $boxes \
  --remove-port scan_out --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" $sources \
  2> "$work/rtl/ref.log"

# A netlist with the scan outputs turned into inner wires
strip_scan_outputs() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\))", "", head, count=1)
rest = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + rest)
EOF
}

# Job file: folder, golden, candidate, then extra lines
write_job() {
  local folder=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - ['$golden', 'in/ref.v.boxes']"
    echo "  - ['$candidate', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "clock: $clocks"
    echo "constants: {scan_en: 0}"
    # taps, fill and decap have no function
    echo "ignored_cells: [$(for vt in R L; do for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do printf "'%s_ASAP7_75t_%s', " $cell $vt; done; done | sed 's/, $//')]"
    echo "threads: 4"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    # Several clocks: glitches and crossings are left to the sign-off checks.
    if [ "$level" = moshi_osp ]; then
      echo "control_rule: off"
    fi
    for line in "$@"; do
      echo "$line"
    done
  } > "$folder/job.yaml"
}

# RTL against the synthesized netlist
strip_scan_outputs "$synth" "$work/rtl/in/net.v"
cp -r "$stages" "$work/rtl/in/stages"

# An x of the RTL, or a case that it leaves open, may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/ref.findings"; then
  golden_x=dont_care
fi
write_job "$work/rtl" in/ref.v in/net.v "golden_x: $golden_x" "coarse_cells: true" "hints: ['in/stages']"
(cd "$work/rtl" && eqcheck --config job.yaml)

# Synthesized netlist against a later one
if [ -n "$later" ]; then
  mkdir -p "$work/later/in"
  cp "$work/rtl/in/net.v" "$work/later/in/synth.v"
  cp "$work/rtl/in/ref.v.boxes" "$work/later/in/"
  strip_scan_outputs "$later" "$work/later/in/net.v"
  write_job "$work/later" in/synth.v in/net.v
  (cd "$work/later" && eqcheck --config job.yaml)
fi
