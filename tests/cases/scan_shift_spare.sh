#!/usr/bin/env bash
# The scan shift bench must refuse a chains file in which a spare flop has
# taken the place of a chain's last flop, and name the spare.
set -euo pipefail

build=${BUILD_ROOT:-build}
netlist=${NETLIST:-$build/osp_chan/final.v}
chains=${CHAINS:-$build/osp_chan/6_scan_stitch.chains}
work=$build/checks/test_scan_spare
mkdir -p "$work"

spare=$(grep -m1 -oE "^\s*SDFH\w+\s+spare[0-9]+_\S+" "$netlist" | awk '{print $2}')
if [ -z "$spare" ]; then
  echo "scan shift spare test: FAIL, no spare flop in $netlist"
  exit 1
fi
awk -v spare="$spare" '
  /^chain / { if (last) print "  " spare; last = 0; print; next }
  /^  / { if (last) print held; held = $0; last = 1; next }
  { print }
  END { if (last) print "  " spare }
' "$chains" > "$work/spare.chains"
if ! grep -q "^  $spare$" "$work/spare.chains"; then
  echo "scan shift spare test: FAIL, $spare was not put into a chain"
  exit 1
fi

if python3 scripts/scan_shift.py bench --netlist "$netlist" --chains "$work/spare.chains" \
    --out "$work" > "$work/bench.log" 2>&1; then
  echo "scan shift spare test: FAIL, the bench took a chain with $spare"
  exit 1
fi
if ! grep -F "takes spare flop $spare" "$work/bench.log"; then
  echo "scan shift spare test: FAIL, the bench failed but did not name $spare"
  cat "$work/bench.log"
  exit 1
fi
echo "scan shift spare test: pass, a chain with a spare flop is refused"
