#!/usr/bin/env bash
# The flat run must refuse a partition SPEF cut to half its nets, and say why
set -u
cd "$(dirname "$0")/../.."

top_out=${TOP_OUT:-build/signoff/moshi_osp_900}
partition_out=${PARTITION_OUT:-build/signoff/osp_chan_900}
flat_dir=${FLAT_DIR:-build/flat/tests}
layout_run=${LAYOUT_RUN:?LAYOUT_RUN must give the command line of the layout tool}
spef=$partition_out/parasitics/SS.spef
reason="loaded nets without parasitics"

fail() {
  echo "flat timing test: FAIL, $1"
  exit 1
}

for file in "$spef" "$partition_out/layout/final.v" "$top_out/layout/final.v" "$top_out/parasitics/SS.spef"; do
  [ -s "$file" ] || fail "cannot read $file"
done

# Partition outputs with the SPEF cut before a net, so the file stays well formed
short=$flat_dir/short_spef
mkdir -p "$short/layout" "$short/parasitics"
ln -sf "$(realpath "$partition_out/layout/final.v")" "$short/layout/final.v"
nets=$(grep -c '^\*D_NET' "$spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' "$spef" > "$short/parasitics/SS.spef"
left=$(grep -c '^\*D_NET' "$short/parasitics/SS.spef")
[ "$left" -gt 0 ] && [ "$left" -lt "$nets" ] || fail "the cut SPEF holds $left of $nets nets"

run() {
  local name=$1 partition=$2
  mkdir -p "$flat_dir/$name"
  CORNER=ss OSP_MODE=func TOP_OUT=$top_out PARTITION_OUT=$partition FLAT_DIR=$flat_dir/$name \
    $layout_run flow/flat_timing.tcl > "$flat_dir/$name/run.log" 2>&1
}

# The whole SPEF must not give the reason, or the test could pass on any input
run whole "$partition_out"
verdict=$(grep "^flat timing" "$flat_dir/whole/run.log")
[ -n "$verdict" ] || fail "the run on the whole SPEF gave no verdict, see $flat_dir/whole/run.log"
case "$verdict" in
  *"$reason"*) fail "the whole SPEF was refused too: $verdict" ;;
esac

if run short "$short"; then
  fail "the run passed a SPEF with $left of $nets nets"
fi
verdict=$(grep "^flat timing" "$flat_dir/short/run.log")
case "$verdict" in
  *"FAIL"*"$reason"*) ;;
  *) fail "the run failed, but not for $reason: ${verdict:-no verdict, see $flat_dir/short/run.log}" ;;
esac
grep -q "^  unannotated: u_chan" "$flat_dir/short/func_ss.rpt" || fail "the report names no partition net without parasitics"

echo "flat timing test: pass, $verdict"
