#!/usr/bin/env bash
# The scan shift bench must refuse a chains file in which a spare flop has
# taken the place of a chain's last flop, and name the spare, also when a
# list of used spares names another spare flop. With the spare on the list
# the bench must take the chain.
set -euo pipefail

build=${BUILD_ROOT:-build}
netlist=${NETLIST:-$build/osp_chan/final.v}
chains=${CHAINS:-$build/osp_chan/6_scan_stitch.chains}
work=$build/checks/test_scan_spare
mkdir -p "$work"

spares=$(grep -oE "^\s*SDFH\w+\s+spare[0-9]+_\S+" "$netlist" | awk '{print $2, $1}' | head -2)
spare=$(echo "$spares" | awk 'NR == 1 {print $1}')
other=$(echo "$spares" | awk 'NR == 2')
if [ -z "$spare" ] || [ -z "$other" ]; then
  echo "scan shift spare test: FAIL, fewer than two spare flops in $netlist"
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

# The spare in place of the last chain's last flop, against a list that
# names the other spare flop, then against one that names it too
sed "\$s/.*/  $spare/" "$chains" > "$work/spare_last.chains"
echo "$other" > "$work/used_other.txt"
if python3 scripts/scan_shift.py bench --netlist "$netlist" --chains "$work/spare_last.chains" \
    --used-spares "$work/used_other.txt" --out "$work" > "$work/bench_other.log" 2>&1; then
  echo "scan shift spare test: FAIL, the bench took a chain with $spare, which the list of used spares leaves out"
  exit 1
fi
if ! grep -F "takes spare flop $spare, which is not on the list of used spares" "$work/bench_other.log"; then
  echo "scan shift spare test: FAIL, the bench failed against the list but did not name $spare"
  cat "$work/bench_other.log"
  exit 1
fi
{ cat "$work/used_other.txt"; echo "$spares" | head -1; } > "$work/used_both.txt"
if ! python3 scripts/scan_shift.py bench --netlist "$netlist" --chains "$work/spare_last.chains" \
    --used-spares "$work/used_both.txt" --out "$work" > "$work/bench_both.log" 2>&1 \
    || ! grep -q ", 1 used spare flops in the chains" "$work/bench_both.log"; then
  echo "scan shift spare test: FAIL, the bench refused or miscounted a chain with $spare on the list of used spares"
  cat "$work/bench_both.log"
  exit 1
fi
cat "$work/bench_both.log"
echo "scan shift spare test: pass, a chain with an unused spare flop is refused, with and without a list"
