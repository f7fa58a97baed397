# Abstract and timing view of the top for the SoC, one corner a session

source flow/common.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
set out_dir $build_dir/views
file mkdir $out_dir

# As for the partition, the model is written from the SDC without its
# set_driving_cell lines, which are kept aside for the clock arrival below.
set source [open $build_dir/1_synth.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc $out_dir/${level}_$corner.sdc
set view [open $sdc w]
set drivers {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    lappend drivers $line
  } else {
    puts $view $line
  }
}
close $view
if {![llength $drivers]} {
  error "top views: $build_dir/1_synth.sdc sets no port driver"
}

read_db $build_dir/$stage.odb
read_timing $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The sign-off run's own parasitics, so that the model times the layout as
# the sign-off did. The kit has one set of RC rules for every corner.
read_spef $parasitics

write_timing_model -cell_name $level -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# Budget reference
# Port budgets count from the clock at the register nearest the mean
# arrival, with the port drivers in place. Its late and early arrival from
# the clock pin is what a design that holds the model adds to each budget.
foreach line $drivers {
  uplevel #0 $line
}
set arrival [open $out_dir/${level}_$corner.arrival w]
puts $arrival "# clock, reference register, late and early arrival (ps) at $corner"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set pin [lindex [at_mean_arrival $clock] end]
  if {$pin eq $clock} {
    error "top views: $clock reaches no register of the tree"
  }
  puts $arrival [format "%s %s %.3f %.3f" $clock [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $arrival
