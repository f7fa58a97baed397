#!/usr/bin/env bash
# The Vt report must refuse a netlist with one SLVT cell, logic or physical-only, and pass it without
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# SLVT logic cell
python3 scripts/vt_report.py tests/cases/vt_slvt.v > "$scratch/logic.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "INVx2_ASAP7_75t_SL" "$scratch/logic.log" \
    || ! grep -Eq "^  logic +[0-9]+ +[0-9]+ +1 +0$" "$scratch/logic.log"; then
  cat "$scratch/logic.log"
  echo "vt_report_slvt: expected exit 1 naming the SLVT inverter in the logic row, got $status"
  exit 1
fi

# SLVT tap cell, with the inverter back at RVT
sed -e 's/INVx2_ASAP7_75t_SL /INVx2_ASAP7_75t_R /' -e 's/TAPCELL_ASAP7_75t_R /TAPCELL_ASAP7_75t_SL /' \
  tests/cases/vt_slvt.v > "$scratch/tap.v"
python3 scripts/vt_report.py "$scratch/tap.v" > "$scratch/tap.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "TAPCELL_ASAP7_75t_SL" "$scratch/tap.log" \
    || ! grep -Eq "^  tap +0 +0 +1 +0$" "$scratch/tap.log"; then
  cat "$scratch/tap.log"
  echo "vt_report_slvt: expected exit 1 naming the SLVT tap cell in the tap row, got $status"
  exit 1
fi

# No SLVT at all
sed 's/_ASAP7_75t_SL /_ASAP7_75t_R /' tests/cases/vt_slvt.v > "$scratch/clean.v"
if ! python3 scripts/vt_report.py "$scratch/clean.v" > "$scratch/clean.log" 2>&1; then
  cat "$scratch/clean.log"
  echo "vt_report_slvt: the same netlist without SLVT was refused"
  exit 1
fi
echo "vt_report_slvt: passed"
