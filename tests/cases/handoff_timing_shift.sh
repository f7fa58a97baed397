#!/usr/bin/env bash
# The model's timing check must refuse a port table in which every din_
# input has lost 20 ps of setup slack against its reference, and name that
# group. Moving one port is not enough, since the group's worst port decides
# and changes with the layout. It must also refuse a routed-top table whose
# din_ inputs read 20 ps above the sign-off run's list, with the model moved
# the same way, so that only the reference is wrong.
set -u
cd "$(dirname "$0")/../.."

check=${HANDOFF_CHECK:-build/handoff_check}
signoff=${SIGNOFF_TSV:-build/signoff/moshi_osp_900/timing/func/SS/sta.tsv}
table=$check/model_ports_ss.tsv
design=$check/design_ports_ss.tsv
work=$check/tests
mkdir -p "$work"

fail() {
  echo "handoff timing test: FAIL, $1"
  exit 1
}

# $1: input table, $2: output table; every din_ input's setup slack moved by $3 ps
shift_din() {
  awk -F'\t' -v OFS='\t' -v by="$3" '$1 ~ /^din_/ && $2 == "input" && $3 != "-" { $3 = sprintf("%.1f", $3 + by); moved = 1 } { print } END { exit !moved }' \
    "$1" > "$2"
}

[ -s "$table" ] || fail "cannot read $table, run make check-handoff first"
[ -s "$design" ] || fail "cannot read $design, run make check-handoff first"
[ -s "$signoff" ] || fail "cannot read $signoff"

# the model late
shift_din "$table" "$work/model_ports_ss_late.tsv" -20 || fail "no setup slack of a din_ input in $table"
if python3 scripts/handoff_timing.py --corner ss "$work/model_ports_ss_late.tsv" "$design" "$signoff" \
    --out "$work/model_timing_late.txt" > "$work/handoff_timing_shift.log" 2>&1; then
  fail "the check passed the din_ inputs 20 ps late"
fi
tail -1 "$work/handoff_timing_shift.log"
grep -q "FAIL, ss din input setup: -[0-9]*\.[0-9] ps$" "$work/handoff_timing_shift.log" \
  || fail "the check failed, but not on the din inputs alone, see $work/handoff_timing_shift.log"

# the reference above the sign-off run
shift_din "$table" "$work/model_ports_ss_early.tsv" 20 || fail "no setup slack of a din_ input in $table"
shift_din "$design" "$work/design_ports_ss_early.tsv" 20 || fail "no setup slack of a din_ input in $design"
if python3 scripts/handoff_timing.py --corner ss "$work/model_ports_ss_early.tsv" "$work/design_ports_ss_early.tsv" \
    "$signoff" --out "$work/model_timing_early.txt" > "$work/handoff_timing_reference.log" 2>&1; then
  fail "the check passed a routed-top reference 20 ps above the sign-off run"
fi
tail -1 "$work/handoff_timing_reference.log"
grep -q "FAIL, ss din input setup: the routed top reads +[0-9]*\.[0-9] ps above the sign-off run$" \
    "$work/handoff_timing_reference.log" \
  || fail "the check failed, but not on the din inputs' reference alone, see $work/handoff_timing_reference.log"
echo "handoff timing test: pass, the late din inputs and the reference above sign-off are refused"
