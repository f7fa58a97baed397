#!/usr/bin/env bash
# The Vt report must refuse a netlist with one SLVT cell, logic, physical-only
# or a used spare, and a list of used spares that the netlist lacks, and pass
# it without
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
# Used and unused spares counted apart, with no SLVT
sed -e 's/INVx2_ASAP7_75t_SL /INVx2_ASAP7_75t_R /' -e 's/ u_first / spare03_invx1_0 /' -e 's/ u_third / spare03_bufx2_0 /' \
  tests/cases/vt_slvt.v > "$scratch/spares.v"
echo "spare03_invx1_0 INVx1_ASAP7_75t_R" > "$scratch/used.txt"
python3 scripts/vt_report.py --used-spares "$scratch/used.txt" "$scratch/spares.v" > "$scratch/spares.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -Eq "^  spare, used +1 +0 +0 +0$" "$scratch/spares.log" \
    || ! grep -Eq "^  spare, unused +0 +1 +0 +0$" "$scratch/spares.log" \
    || ! grep -Eq "^  logic +2 +0 +0 +0$" "$scratch/spares.log"; then
  cat "$scratch/spares.log"
  echo "vt_report_slvt: expected exit 0 with the RVT inverter as a used spare and the LVT buffer unused, got $status"
  exit 1
fi

# SLVT inverter as a used spare
sed -e 's/ u_second / spare03_invx2_0 /' tests/cases/vt_slvt.v > "$scratch/used_slvt.v"
echo "spare03_invx2_0 INVx2_ASAP7_75t_SL" > "$scratch/used_slvt.txt"
python3 scripts/vt_report.py --used-spares "$scratch/used_slvt.txt" "$scratch/used_slvt.v" > "$scratch/used_slvt.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "INVx2_ASAP7_75t_SL" "$scratch/used_slvt.log" \
    || ! grep -Eq "^  spare, used +0 +0 +1 +0$" "$scratch/used_slvt.log"; then
  cat "$scratch/used_slvt.log"
  echo "vt_report_slvt: expected exit 1 naming the SLVT inverter in the used spare row, got $status"
  exit 1
fi

# A listed spare that the netlist lacks
echo "spare03_nand2x1_0 NAND2x1_ASAP7_75t_R" >> "$scratch/used.txt"
python3 scripts/vt_report.py --used-spares "$scratch/used.txt" "$scratch/spares.v" > "$scratch/lacks.log" 2>&1
status=$?
if [ $status -ne 2 ] || ! grep -q "lacks 1 of the 2 used spares as listed: spare03_nand2x1_0" "$scratch/lacks.log"; then
  cat "$scratch/lacks.log"
  echo "vt_report_slvt: expected exit 2 naming the listed spare that the netlist lacks, got $status"
  exit 1
fi
echo "vt_report_slvt: passed"
