# Picture of a final level with its spare groups highlighted

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
source build/lib/library.tcl
source flow/settings/$level.tcl

read_lef $lib_tech_lef
foreach lef [concat $lib_cell_lefs $lib_macro_lefs] {
  read_lef $lef
}
if {$level eq "moshi_osp"} {
  read_lef $build_root/osp_chan/views/osp_chan.lef
}
read_def $build_root/$level/final.def

set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match $spare(prefix)* [$inst getName]]} {
    incr spares
  }
}
if {$spares == 0} {
  error "spare picture: no spare cell in $build_root/$level/final.def"
}
puts "spare picture: $spares spare cells"

# Wires and fill would hide the groups, which are a few microns wide. The
# viewer wrote nothing here without an area and a full path, and said so
# with a warning alone.
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $unit}}]
set picture [file normalize $build_root/$level/spares.png]
file delete $picture
select -type Inst -name $spare(prefix)* -highlight 0
save_image -area $area -width 1600 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option [list "Instances/Physical/Fill cell" false] \
  $picture
if {![file exists $picture]} {
  error "spare picture: no picture written to $picture"
}
