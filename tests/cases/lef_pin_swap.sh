#!/usr/bin/env bash
# The LEF pin check must refuse the top's abstract with desc_data[0] and
# desc_data[1] swapped, so that the bus no longer starts LSB west, and name them.
set -u
cd "$(dirname "$0")/../.."

handoff=${HANDOFF:-build/handoff}
work=${WORK:-build/handoff_check/tests}
lef=$handoff/lef/moshi_osp.lef
netlist=$handoff/netlist/moshi_osp.v
def=${BUILD_ROOT:-build}/moshi_osp/final.def
bad=$work/moshi_osp_swapped.lef
log=$work/lef_pin_swap.log
mkdir -p "$work"

fail() {
  echo "lef pin check test: FAIL, $1"
  exit 1
}

for file in "$lef" "$netlist" "$def"; do
  [ -s "$file" ] || fail "cannot read $file"
done

# First shape of each pin, swapped between the two
shape() {
  awk -v pin="$1" '$1 == "PIN" { inside = ($2 == pin) } inside && $1 == "RECT" { print; exit }' "$2"
}
first=$(shape "desc_data[0]" "$lef")
second=$(shape "desc_data[1]" "$lef")
[ -n "$first" ] && [ -n "$second" ] && [ "$first" != "$second" ] || fail "no shapes of desc_data[0] and [1] in $lef"
awk -v first="$first" -v second="$second" '
  $1 == "PIN" { pin = $2 }
  $1 == "END" && $2 == pin { pin = "" }
  $1 == "RECT" && pin == "desc_data[0]" { print second; next }
  $1 == "RECT" && pin == "desc_data[1]" { print first; next }
  { print }
' "$lef" > "$bad"
[ "$(shape "desc_data[0]" "$bad")" = "$second" ] || fail "the shapes were not swapped"

if LEVEL=moshi_osp LEF=$bad NETLIST=$netlist DEF=$def TABLE=$work/pins_swapped.txt \
    ${OPENROAD:-openroad} -exit -no_init scripts/lef_pin_check.tcl > "$log" 2>&1; then
  fail "the check passed an abstract with two pins swapped"
fi
grep "^lef pin check" "$log"
if ! grep -q "FAIL  south pins west to east in the pin order, LSB west, out of order: desc_data\[0\]>desc_data\[1\]" "$log"; then
  fail "the check failed, but not on the order of desc_data, see $log"
fi
if [ "$(grep -c "FAIL  " "$log")" -ne 1 ]; then
  fail "the check failed on more than the pin order, see $log"
fi
echo "lef pin check test: pass, the swapped pins are refused"
