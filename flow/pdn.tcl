# Power grid

source flow/common.tcl
open_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc stripes {grid layer setting} {
  lassign $setting width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# rows and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
stripes core M5 $pdn(strap_m5)
stripes core M6 $pdn(strap_m6)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "moshi_osp"} {
  stripes core M7 $pdn(strap_m7)
  stripes core M8 $pdn(strap_m8)
  stripes core M9 $pdn(strap_m9)
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn(cut_pitch_m7_m8)
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

  # The partitions bring their supply out on M6 straps, which the top's M7
  # straps cross and join.
  define_pdn_grid -name partitions -macro -cells $floorplan(partition_master) \
    -voltage_domains CORE -halo [lrepeat 4 $floorplan(partition_halo)]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
}

# The SRAMs' supply pins are M4 bars across the macro, joined by the M5
# straps that pass over it.
define_pdn_grid -name srams -macro -cells [list fakeram_256x64 fakeram7_128x64] \
  -voltage_domains CORE -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 3_pdn
