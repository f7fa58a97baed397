#!/usr/bin/env bash
# The model's timing check must refuse a port table in which every din_
# input has lost 20 ps of setup slack against the sign-off run, and name
# that group. Moving one port is not enough, since the group's worst port
# decides and changes with the layout.
set -u
cd "$(dirname "$0")/../.."

check=${HANDOFF_CHECK:-build/handoff_check}
signoff=${SIGNOFF_TSV:-build/signoff/moshi_osp_900/timing/func/SS/sta.tsv}
table=$check/model_ports_ss.tsv
work=$check/tests
bad=$work/model_ports_ss_late.tsv
mkdir -p "$work"

fail() {
  echo "handoff timing test: FAIL, $1"
  exit 1
}

[ -s "$table" ] || fail "cannot read $table, run make check-handoff first"
[ -s "$signoff" ] || fail "cannot read $signoff"
awk -F'\t' -v OFS='\t' '$1 ~ /^din_/ && $2 == "input" && $3 != "-" { $3 = sprintf("%.1f", $3 - 20); moved = 1 } { print } END { exit !moved }' \
  "$table" > "$bad" || fail "no setup slack of a din_ input in $table"

if python3 scripts/handoff_timing.py --corner ss "$bad" "$signoff" --out "$work/model_timing_late.txt" \
    > "$work/handoff_timing_shift.log" 2>&1; then
  fail "the check passed the din_ inputs 20 ps late"
fi
tail -1 "$work/handoff_timing_shift.log"
grep -q "FAIL, ss din input setup: -[0-9]*\.[0-9] ps$" "$work/handoff_timing_shift.log" \
  || fail "the check failed, but not on the din inputs alone, see $work/handoff_timing_shift.log"
echo "handoff timing test: pass, the late din inputs are refused"
