#!/usr/bin/env bash
# The Vt report must refuse a netlist with one SLVT cell and pass it without
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

python3 scripts/vt_report.py tests/cases/vt_slvt.v > "$scratch/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "INVx2_ASAP7_75t_SL" "$scratch/bad.log"; then
  cat "$scratch/bad.log"
  echo "vt_report_slvt: expected exit 1 naming the SLVT cell, got $status"
  exit 1
fi

sed 's/_ASAP7_75t_SL /_ASAP7_75t_R /' tests/cases/vt_slvt.v > "$scratch/clean.v"
if ! python3 scripts/vt_report.py "$scratch/clean.v" > "$scratch/clean.log" 2>&1; then
  cat "$scratch/clean.log"
  echo "vt_report_slvt: the same netlist without SLVT was refused"
  exit 1
fi
echo "vt_report_slvt: passed"
