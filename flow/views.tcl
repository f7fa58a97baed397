# Abstract and timing view of the partition, one corner a session

source flow/common.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
file mkdir $view_dir

# The SDC is read without its set_driving_cell lines, since the timing model
# would count the clock port's driver into every arc. Several corners in one
# session would give every view the slow clock-to-output.
set source [open $build_dir/1_synth.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc $view_dir/osp_chan_$corner.sdc
set view [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view $line
  }
}
close $view

read_db $build_dir/$stage.odb
read_timing $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $final(extraction_rules)
write_spef $build_dir/views_$corner.spef
read_spef $build_dir/views_$corner.spef

write_timing_model -cell_name osp_chan -library_name osp_chan_$corner $view_dir/osp_chan_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/osp_chan.lef
  write_verilog $view_dir/osp_chan.v
}
