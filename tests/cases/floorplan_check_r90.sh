#!/usr/bin/env bash
# The floorplan check must fail on the placed partition with one staging
# bank turned R90 (W in DEF), and name that bank.
set -euo pipefail

build=${BUILD_ROOT:-build}
stage=${STAGE:-7_detail_place}
placed=$build/osp_chan/$stage.def
work=${WORK:-$build/osp_chan/tests}
bad=$work/macro_r90.def
mkdir -p "$work"

bank=$(awk '$1 == "-" && $3 == "fakeram_256x64" {print $2; exit}' "$placed")
if [ -z "$bank" ]; then
  echo "floorplan check test: FAIL, no staging bank in $placed"
  exit 1
fi
awk -v bank="$bank" '
  $1 == "-" && $2 == bank { turning = 1 }
  turning && /PLACED|FIXED/ { sub(/\) (N|S|FN|FS|W|E|FW|FE) /, ") W "); turning = 0 }
  { print }
' "$placed" > "$bad"
if ! grep -A2 -F -- "- $bank " "$bad" | grep -q ") W "; then
  echo "floorplan check test: FAIL, $bank was not turned"
  exit 1
fi

if LEVEL=osp_chan STAGE=$stage DEF=$bad ${OPENROAD:-openroad} -exit -no_init \
    scripts/floorplan_check.tcl > "$work/macro_r90.log" 2>&1; then
  echo "floorplan check test: FAIL, the check passed a bank turned R90"
  exit 1
fi
if ! grep -F "FAIL  macro $bank turned R90" "$work/macro_r90.log"; then
  echo "floorplan check test: FAIL, the check failed but did not name the turned bank"
  tail -20 "$work/macro_r90.log"
  exit 1
fi
echo "floorplan check test: pass, the bank turned R90 is refused"
