#!/usr/bin/env bash
# The floorplan check must refuse an ECO top against a list of used spares
# that leaves out a used flop and gate, names a tied spare, a missing cell, a
# logic cell, and a used cell under another master, and name each fault.
set -euo pipefail

build=${BUILD_ROOT:-build}
def=${DEF:-$build/moshi_osp_load_pending/final.def}
used=${USED:-$build/moshi_osp_load_pending/spares_used.txt}
chains=${CHAINS:-$build/moshi_osp_load_pending/6_scan_stitch.chains}
work=${WORK:-$build/checks/test_floorplan_used_spares}
mkdir -p "$work"

# a listed flop that stands in a chain, the list's last gate, an unused
# spare inverter and a logic cell
flop=$(awk '$2 ~ /^SDFH/ {print "  " $1}' "$used" | grep -m1 -xF -f - "$chains" | tr -d ' ' || true)
gate=$(awk '$2 !~ /^SDFH/ {name = $1} END {print name}' "$used")
buffer=$(awk '$2 == "BUFx2_ASAP7_75t_R" {print $1; exit}' "$used")
tied=$(awk '$3 == "INVx1_ASAP7_75t_R" && $2 ~ /^spare[0-9]+_/ {print $2}' "$def" \
  | grep -vxF -f <(awk '{print $1}' "$used") | head -1)
logic=$(awk '$1 == "-" && $3 ~ /^(NAND2|NOR2|INV)x/ && $2 ~ /^[A-Za-z0-9_]+$/ && $2 !~ /^spare/ {print $2, $3; exit}' "$def")
if [ -z "$flop" ] || [ -z "$gate" ] || [ -z "$buffer" ] || [ -z "$tied" ] || [ -z "$logic" ]; then
  echo "floorplan check test: FAIL, the list or $def lacks a cell for the case"
  exit 1
fi
bad=$work/spares_used_bad.txt
grep -vxE "($flop|$gate) \S+" "$used" | sed "s/^$buffer BUFx2_/$buffer BUFx4_/" > "$bad"
{
  echo "$tied INVx1_ASAP7_75t_R"
  echo "spare99_nand2x1_0 NAND2x1_ASAP7_75t_R"
  echo "$logic"
} >> "$bad"

if SPARES_USED=$bad LEVEL=moshi_osp STAGE=final DEF=$def ${OPENROAD:-openroad} -exit -no_init \
    scripts/floorplan_check.tcl > "$work/used_spares_bad.log" 2>&1; then
  echo "floorplan check test: FAIL, the check passed the ECO top against a wrong list"
  exit 1
fi
group=${gate%%_*}
expect=(
  "FAIL  chain [0-9]+: .*takes spare $flop"
  "FAIL  spare group $group .*$gate/[A-Z0-9]+ (not tied in its group|drives)"
  "FAIL  .* used spares .*$tied left tied"
  "FAIL  .* used spares .*spare99_nand2x1_0 not in the design"
  "FAIL  .* used spares .*${logic%% *} is no spare cell"
  "FAIL  .* used spares .*$buffer is BUFx2_ASAP7_75t_R, listed as BUFx4_ASAP7_75t_R"
)
for pattern in "${expect[@]}"; do
  if ! grep -qE -- "$pattern" "$work/used_spares_bad.log"; then
    echo "floorplan check test: FAIL, no line matches '$pattern'"
    grep "FAIL" "$work/used_spares_bad.log" | head -10
    exit 1
  fi
done
grep "FAIL" "$work/used_spares_bad.log"
echo "floorplan check test: pass, the wrong list of used spares is refused on each fault"
