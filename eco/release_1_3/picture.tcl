# Picture of the strip of the release 1.3 top that the ECO changed: the
# spare cells that it uses highlighted in one colour, its rerouted nets in
# another, drawn from the ECO's DEF

set eco_dir $::env(ECO_DIR)
source build/lib/library.tcl

read_lef $lib_tech_lef
foreach lef [concat $lib_cell_lefs $lib_macro_lefs] {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $eco_dir/final.def

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set file [open $eco_dir/spares_used.txt]
set used [lmap line [split [string trim [read $file]] "\n"] {lindex $line 0}]
close $file
set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# Box around every used spare and every cell on a rerouted net, 6 um wider
# on each side
set boxes {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no instance $name in $eco_dir/final.def"
  }
  lappend boxes [$inst getBBox]
}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set box {}
foreach cell $boxes {
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
}
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / double($unit) - 6}] [expr {$y0 / double($unit) - 6}] \
  [expr {$x1 / double($unit) + 6}] [expr {$y1 / double($unit) + 6}]]
puts "eco picture: area $area um"

# Other wires and fill would hide the patch, so only the touched nets are
# drawn, with the used spares highlighted.
foreach name $used {
  select -type Inst -name $name -highlight 0
}
foreach name $touched {
  select -type Net -name $name -highlight 1
}
set picture [file normalize $eco_dir/eco_area.png]
file delete $picture
save_image -area $area -width 2400 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option [list "Instances/Physical/Fill cell" false] \
  $picture
if {![file exists $picture]} {
  error "eco picture: no picture written to $picture"
}
