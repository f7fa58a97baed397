#!/usr/bin/env bash
# Library set for Moshi-OSP: the installed ASAP7 kit in RVT and LVT, without SLVT
#
# Usage: flow/lib_setup.sh [OUT]   (default build/lib)
set -euo pipefail

out=${1:-build/lib}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7
work=$out.new

rm -rf "$work"
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT

# Liberty by corner
groups="AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123"
macros="fakeram_256x64 fakeram7_128x64"
for corner in SS TT FF; do
  list=$work/lib_$(echo $corner | tr A-Z a-z).txt
  : > "$list"
  for vt in RVT LVT; do
    for group in $groups; do
      name=asap7sc7p5t_$(printf "$group" $vt $corner)
      if [ -f "$kit/lib/NLDM/$name.lib.gz" ]; then
        gunzip -c "$kit/lib/NLDM/$name.lib.gz" > "$work/$name.lib"
      else
        cp "$kit/lib/NLDM/$name.lib" "$work/$name.lib"
      fi
      echo "$out/$name.lib" >> "$list"
    done
  done

  # The SRAM views are typical only, so every corner reads the same file.
  for macro in $macros; do
    echo "$out/$macro.lib" >> "$list"
  done
done
for macro in $macros; do
  cp "$kit/lib/NLDM/$macro.lib" "$work/$macro.lib"
done

# LEF, technology first
lefs="asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a $macros"
: > "$work/lef.txt"
for name in $lefs; do
  cp "$kit/lef/$name.lef" "$work/$name.lef"
  echo "$out/$name.lef" >> "$work/lef.txt"
done

# Cells that no step may use
cat > "$work/dont_use.txt" <<'EOF'
# RVT and LVT only: the mask set has no SLVT implant, and the SRAM-Vt
# cells are left out of the set as well.
*_ASAP7_75t_SL
*_ASAP7_75t_SRAM
# The kit's flow bars the fractional-drive cells to ease pin access and
# routing congestion, and we keep that. The hold buffers HB*xp67 fall under
# it too, so hold repair must free them by name (hold_cells.txt).
*x1p*_ASAP7*
*xp*_ASAP7*
# Flip-flops without a scan twin of the same polarity. Every flop must be
# DFFHQN, so the swap to SDFH after the floorplan keeps function.
DFFHQx4_ASAP7*
DFFLQx4_ASAP7*
DFFLQN*_ASAP7*
DFFASRHQN*_ASAP7*
SDFL*_ASAP7*
# Latches: the design has none, clock gates are ICG cells.
DHL*_ASAP7*
DLL*_ASAP7*
EOF

# Synthesis bars the scan flops too, since the flow swaps them in after the
# floorplan, and builds no clock gate of its own beside the RTL's wrappers.
cp "$work/dont_use.txt" "$work/dont_use_synthesis.txt"
cat >> "$work/dont_use_synthesis.txt" <<'EOF'
# Scan flops come from the swap after the floorplan.
SDFH*_ASAP7*
# Clock gates only where the RTL instantiates them.
ICGx2*_ASAP7*
ICGx3*_ASAP7*
ICGx4*_ASAP7*
ICGx5*_ASAP7*
ICGx6*_ASAP7*
ICGx8*_ASAP7*
EOF

# Cells by role, for repair, clock tree and hold buffering
printf '%s\n' BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L > "$work/buffer_cells.txt"
printf '%s\n' BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R > "$work/clock_cells.txt"
printf '%s\n' HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R > "$work/hold_cells.txt"

# Make and Tcl views of the set
: > "$work/library.mk"
: > "$work/library.tcl"
emit() {
  local name=$1
  shift
  echo "$name := $*" >> "$work/library.mk"
  local tcl=$(echo $name | tr A-Z a-z)
  case $tcl in lib_*) ;; *) tcl=lib_$tcl ;; esac
  echo "set $tcl {$*}" >> "$work/library.tcl"
}
words() { grep -v '^#' "$@" | tr '\n' ' ' | sed 's/ *$//'; }
emit LIB_DIR "$out"
emit LIB_SS "$(words "$work/lib_ss.txt")"
emit LIB_TT "$(words "$work/lib_tt.txt")"
emit LIB_FF "$(words "$work/lib_ff.txt")"
emit TECH_LEF "$(head -1 "$work/lef.txt")"
emit CELL_LEFS "$(sed -n '2,3p' "$work/lef.txt" | words)"
emit MACRO_LEFS "$(sed -n '4,$p' "$work/lef.txt" | words)"
emit CELL_GDS "$kit/gds/asap7sc7p5t_28_R_220121a.gds $kit/gds/asap7sc7p5t_28_L_220121a.gds"
emit DONT_USE "$(words "$work/dont_use.txt")"
emit DONT_USE_SYNTHESIS "$(words "$work/dont_use_synthesis.txt")"
emit BUFFER_CELLS "$(words "$work/buffer_cells.txt")"
emit CLOCK_CELLS "$(words "$work/clock_cells.txt")"
emit HOLD_CELLS "$(words "$work/hold_cells.txt")"
emit TIE_HIGH "TIEHIx1_ASAP7_75t_R H"
emit TIE_LOW "TIELOx1_ASAP7_75t_R L"
emit TAP_CELL "TAPCELL_ASAP7_75t_R"
emit FILL_CELLS "FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R"

# Checks: no SLVT or SRAM-Vt file or cell, every corner complete
fail() { echo "lib_setup: $*" >&2; exit 1; }
if ls "$work" | grep -E 'SLVT|_SL_|SRAM_' ; then
  fail "an SLVT or SRAM-Vt file is in the set"
fi
for file in "$work"/*.lib; do
  case $(basename "$file") in fakeram*) continue ;; esac
  bad=$(grep -oE '^\s*cell\s*\(\s*"?[A-Za-z0-9_]+' "$file" | sed -E 's/.*\(\s*"?//' | grep -vE '_ASAP7_75t_[RL]$' || true)
  [ -z "$bad" ] || fail "$(basename "$file") holds cells outside RVT and LVT: $(echo $bad | head -c 200)"
done
for file in "$work"/asap7sc7p5t_*.lef; do
  bad=$(awk '$1 == "MACRO" {print $2}' "$file" | grep -vE '_ASAP7_75t_[RL]$' || true)
  [ -z "$bad" ] || fail "$(basename "$file") holds cells outside RVT and LVT: $(echo $bad | head -c 200)"
done
for list in lib_ss lib_tt lib_ff lef; do
  if grep -E 'SLVT|_SL_|_SL\.|SRAM_' "$work/$list.txt"; then
    fail "$list.txt names an SLVT or SRAM-Vt file"
  fi
done
count() { grep -hoE '^\s*cell\s*\(\s*"?[A-Za-z0-9_]+' $(sed "s|^$out/|$work/|" "$work/$1.txt") | wc -l; }
ss=$(count lib_ss)
tt=$(count lib_tt)
ff=$(count lib_ff)
[ "$ss" = "$tt" ] && [ "$ss" = "$ff" ] || fail "the corners hold unlike cell counts: SS $ss, TT $tt, FF $ff"
[ "$ss" -gt 400 ] || fail "only $ss cells in the SS set"

rm -rf "$out"
mv "$work" "$out"
echo "lib_setup: $ss cells a corner (RVT and LVT, with 2 SRAM macros) in $out"
