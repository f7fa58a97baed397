# Layout picture of a stage's DEF, drawn by OpenROAD's viewer

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set stage $::env(STAGE)
source build/lib/library.tcl

read_lef $lib_tech_lef
foreach lef [concat $lib_cell_lefs $lib_macro_lefs] {
  read_lef $lef
}
if {$level eq "moshi_osp"} {
  read_lef $build_root/osp_chan/views/osp_chan.lef
}
read_def $build_root/$level/$stage.def

# The supply grid would hide the cells, so it stays out of the picture.
save_image -width 1600 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_root/$level/$stage.png
