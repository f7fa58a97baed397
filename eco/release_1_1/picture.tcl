# Picture of the ECO's corner of the release 1.1 top: the new cells and
# their neighbourhood, drawn from the ECO's DEF

set eco_dir $::env(ECO_DIR)
source build/lib/library.tcl

read_lef $lib_tech_lef
foreach lef [concat $lib_cell_lefs $lib_macro_lefs] {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $eco_dir/final.def

# Box around every new cell, 4 um wider on each side
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && ![string match *reload* $name]} {
    continue
  }
  set cell [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
}
if {$box eq ""} {
  error "eco picture: no ECO cell in $eco_dir/final.def"
}
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / double($unit) - 4}] [expr {$y0 / double($unit) - 4}] \
  [expr {$x1 / double($unit) + 4}] [expr {$y1 / double($unit) + 4}]]
puts "eco picture: area $area um"

# The new cells are highlighted, and fill and routing stay out of the picture.
select -type Inst -name eco_* -highlight 0
select -type Inst -name *reload* -highlight 0
save_image -area $area -width 1600 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option [list "Instances/Physical/Fill cell" false] \
  $eco_dir/eco_area.png
