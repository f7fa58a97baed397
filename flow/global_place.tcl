# Global placement, timing-driven, ahead of the scan stitch

source flow/common.tcl
open_stage 4_scan_swap

# pin registers
# Each group is an inclusive region of the south channel over the span of
# its pins, up to the partitions' halo, so other cells may share it. The
# scan swap makes the flops anew, so the groups are formed here.
if {[info exists place(pin_registers)]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [dbu $place(pin_register_reach)]
  set region_bottom [$core yMin]
  set region_top [dbu [expr {$floorplan(south_channel) - $floorplan(partition_halo)}]]
  foreach entry $place(pin_registers) {
    lassign $entry register_pattern port_pattern
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[string match $port_pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      error "global place: no port matches $port_pattern"
    }
    set xs [lsort -integer $xs]
    set x1 [expr {max([$core xMin], [lindex $xs 0] - $reach)}]
    set x2 [expr {min([$core xMax], [lindex $xs end] + $reach)}]

    set name [string map {. _ * {}} $register_pattern]pins
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $region_bottom $x2 $region_top
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
      if {[string match $register_pattern [$inst getName]]} {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr count
      }
    }
    if {$count == 0} {
      error "global place: no register matches $register_pattern"
    }
    set fill [expr {$area / (double($x2 - $x1) * ($region_top - $region_bottom))}]
    puts [format "global place: %d registers of %s over the %s pins, x %.3f to %.3f um, %.0f%% full" \
      $count $register_pattern $port_pattern [microns $x1] [microns $x2] [expr {100 * $fill}]]
    if {$fill > $place(pin_register_fill)} {
      error "global place: the registers of $register_pattern fill [format %.0f [expr {100 * $fill}]]% of their region"
    }
  }
}

global_placement -timing_driven -routability_driven -density $place(density)

estimate_parasitics -placement
repair_design

report_stage 5_global_place
save_stage 5_global_place
