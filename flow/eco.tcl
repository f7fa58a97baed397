# ECO on the routed database: the last setup, hold and slew misses, with
# only the touched nets routed again

source flow/common.tcl
open_stage 11_final {ss ff}
set report $build_dir/12_eco.rpt
file delete $report
set block [ord::get_db_block]

# Parasitics of the last sign-off run where they are newer than the routed
# database, else our own extraction.
set signoff_dir $build_root/signoff/$level/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
  set signoff_dir $::env(ECO_PARASITICS)
}
if {[file exists $signoff_dir/SS.spef] && [file exists $signoff_dir/FF.spef]
    && [file mtime $signoff_dir/SS.spef] > [file mtime $build_dir/11_final.odb]} {
  read_spef -corner slow $signoff_dir/SS.spef
  read_spef -corner fast $signoff_dir/FF.spef
  puts "eco: parasitics from $signoff_dir"
} else {
  extract_parasitics -ext_model_file $final(extraction_rules)
  write_spef $build_dir/12_eco_before.spef
  read_spef $build_dir/12_eco_before.spef
  puts "eco: parasitics of our own extraction"
}
report_corners $report "eco, before"

set before 0
foreach corner $session_corners {
  foreach delay {max min} {
    incr before [llength [find_timing_paths -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  }
}
incr before [sta::max_slew_violation_count]
incr before [sta::max_capacitance_violation_count]
puts "eco: $before setup, hold, slew and capacitance misses"
if {$before == 0} {
  save_stage 12_eco
  append_report $report {
    report_design_area
  }
  exit
}

# Each instance as it stands, with its nets
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

remove_fillers
set old [snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

# Hold repair can leave a few endpoints (RSZ-0064). Each of those gets a
# delay cell of its own in front of the pin.
set early_pins {}
foreach corner $session_corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max -0.001] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set early_pins [get_full_name $pin] $pin
    }
  }
}
unset_dont_use $lib_hold_cells
set index 0
dict for {name pin} $early_pins {
  insert_buffer -buffer_cell [lindex $lib_hold_cells 0] -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
set_dont_use $lib_dont_use
puts "eco: $index delay cells on hold endpoints that repair left"
detailed_placement
check_placement
set new [snapshot]

# Wires of every net whose pins were added, removed, resized or moved go,
# and the incremental route lays them again.
set touched {}
dict for {name state} $new {
  if {![dict exists $old $name] || [dict get $old $name] ne $state} {
    foreach net [lindex $state 3] {
      dict set touched $net 1
    }
    if {[dict exists $old $name]} {
      foreach net [lindex [dict get $old $name] 3] {
        dict set touched $net 1
      }
    }
  }
}
dict for {name state} $old {
  if {![dict exists $new $name]} {
    foreach net [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires taken up"
global_route -end_incremental
detailed_route -output_drc $build_dir/12_eco_drc.rpt -verbose 1

# remove_fillers took the decap too, since the kit's decap cells are of class
# CORE SPACER, so it goes back on the sites that the ECO left free.
source flow/decap.tcl
filler_placement $final(fill_cells)
global_connect
check_placement
set violations [router_violations $build_dir/12_eco_drc.rpt]
save_stage 12_eco

extract_parasitics -ext_model_file $final(extraction_rules)
write_spef $build_dir/12_eco.spef
read_spef $build_dir/12_eco.spef
report_corners $report "eco, after, [dict size $touched] nets routed again, $violations router violations"
append_report $report {
  report_design_area
  report_check_types -max_slew -max_capacitance -violators
}
