# Libraries, settings and checkpoints shared by the layout stages

set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$level
set view_dir $build_root/osp_chan/views
source build/lib/library.tcl
source flow/settings/$level.tcl
set_thread_count 4

# Options that only the layout tool in use takes, kept with its command lines
set tool_options(clock_tree) {}
if {[file exists tools/hooks_backend.tcl]} {
  source tools/hooks_backend.tcl
}

proc read_libraries {corner} {
  read_lef $::lib_tech_lef
  foreach lef [concat $::lib_cell_lefs $::lib_macro_lefs] {
    read_lef $lef
  }
  if {$::level eq "moshi_osp"} {
    read_lef $::view_dir/osp_chan.lef
  }
  read_timing $corner
}

# Liberty of one corner (ss, tt or ff), or of several under the names that
# the timer reports (slow, typical, fast)
set corner_name(ss) slow
set corner_name(tt) typical
set corner_name(ff) fast

proc read_timing {corners} {
  set ::session_corners [lmap corner $corners {set ::corner_name($corner)}]
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {set ::corner_name($corner)}]
  }
  foreach corner $corners {
    set libs [set ::lib_$corner]
    if {$::level eq "moshi_osp"} {
      lappend libs $::view_dir/osp_chan_$corner.lib
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $::corner_name($corner) $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# The kit's wire values, with clock wires priced as the M5 that the tree will
# use (19 ohm/um) rather than the kit's 51 ohm/um.
proc set_wire_values {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer $::place(clock_wire_layer)
}

# Stages from the clock tree on read the SDC with the tree built, so that
# port budgets count from the registers' mean clock arrival.
proc open_stage {stage {corners ss}} {
  read_db $::build_dir/$stage.odb
  read_timing $corners
  if {[scan $stage %d number] == 1 && $number >= 8} {
    set ::clock_tree_built 1
  }
  read_sdc $::build_dir/1_synth.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_dont_use $::lib_dont_use
  set_routing_layers -signal $::floorplan(routing_layers) -clock $::route(clock_layers)
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

proc report_stage {stage} {
  set report $::build_dir/$stage.rpt
  estimate_parasitics -placement
  tee -file $report -quiet {report_design_area}
  tee -file $report -append -quiet {report_worst_slack -max -digits 1}
  tee -file $report -append -quiet {report_tns -max -digits 1}
}

# Worst and total negative slack and failing endpoints of each corner
proc report_corners {report title} {
  set out [open $report a]
  puts $out $title
  foreach corner $::session_corners {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
      set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0}]
      set failing [find_timing_paths -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $out [format "  %-7s %-5s worst %7.1f ps, total %9.1f ps, %d failing" \
        $corner $check $slack $total [llength $failing]]
    }
  }
  close $out
}

# Router's own check of the routed design, with its markers in a file
proc router_violations {report} {
  drt::check_drc -output_file $report
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# Appends each command's output to a report, one command a line
proc append_report {report commands} {
  foreach command [split $commands "\n"] {
    if {[string trim $command] ne ""} {
      tee -file $report -append -quiet $command
    }
  }
}

# Geometry in database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

# Instances of a master, in name order
proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}
