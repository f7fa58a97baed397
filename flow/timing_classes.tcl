# Worst setup path of each class at the slow corner in func, against the
# class's margin, and the input and output slack of each pin register

source flow/common.tcl
set stage $::env(STAGE)
set out $::env(OUT)

if {$stage eq "final" && [info exists ::env(SPEF)]} {
  read_db $build_dir/final.odb
  read_timing ss
  set clock_tree_built 1
  read_sdc $build_dir/1_synth.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set source "sign-off parasitics $::env(SPEF)"
} else {
  open_stage $stage
  if {[scan $stage %d number] == 1 && $number >= 9} {
    estimate_parasitics -global_routing
    set source "wires from global routes"
  } else {
    estimate_parasitics -placement
    set source "wires estimated from placement"
  }
}

# Margins of the plan (Margins for estimated timing), in ps
set margin(sram_read) 85
set margin(sram_write) 20
set margin(output) [expr {$level eq "moshi_osp" ? 85 : 0}]
set margin(input) [expr {$level eq "moshi_osp" ? 20 : 0}]
set margin(partition) 20
set classes {crossing sram_read sram_write partition input output pairing retention register}
set pin_registers {u_desc_port u_din_dist u_req_pins u_release_pins}

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [$pin instance]
}

proc master_of {inst} {
  if {$inst eq ""} {
    return ""
  }
  return [get_name [$inst cell]]
}

proc is_sram {inst} {
  return [string match fakeram* [master_of $inst]]
}

proc is_partition {inst} {
  return [expr {[master_of $inst] eq "osp_chan"}]
}

# an unclocked end (a port with no clock) counts under its own name
proc clock_of {path side} {
  set clock [get_property $path ${side}_clock]
  return [expr {$clock eq "" ? "none" : [get_property $clock name]}]
}

foreach class $classes {
  set worst($class) ""
}

# The worst path of each endpoint, and the worst paths out of each SRAM and
# into and out of each partition, which are seldom the worst at their ends
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
set srams [get_cells * -filter "ref_name =~ fakeram*"]
set partitions [get_cells * -filter "ref_name == osp_chan"]
foreach inst $srams {
  lappend paths {*}[find_timing_paths -path_delay max -from $inst -group_path_count 1]
}
foreach inst $partitions {
  lappend paths {*}[find_timing_paths -path_delay max -from $inst -group_path_count 1]
  lappend paths {*}[find_timing_paths -path_delay max -to $inst -group_path_count 1]
}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_inst [instance_of $start]
  set end_inst [instance_of $end]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [clock_of $path startpoint]
  set end_clock [clock_of $path endpoint]

  set names {}
  if {$start_clock ne $end_clock} {
    lappend names crossing
  } else {
    if {[is_sram $start_inst]} { lappend names sram_read }
    if {[is_sram $end_inst]} { lappend names sram_write }
    if {[is_partition $start_inst] || [is_partition $end_inst]} { lappend names partition }
    if {$start_inst eq ""} { lappend names input }
    if {$end_inst eq ""} { lappend names output }
    if {$names eq ""} {
      if {[string match u_pair.* $start_name] && [string match u_pair.* $end_name]} {
        lappend names pairing
      } elseif {[string match u_scoreboard.* $end_name] || [string match u_release_pins.* $end_name]} {
        lappend names retention
      } else {
        lappend names register
      }
    }
  }

  set need 0
  foreach name $names {
    if {[info exists margin($name)]} {
      set need [expr {$need + $margin($name)}]
    }
  }
  set class [lindex $names 0]
  if {$worst($class) eq "" || $slack - $need < [lindex $worst($class) 0] - [lindex $worst($class) 1]} {
    set worst($class) [list $slack $need "$start_name -> $end_name"]
  }

  foreach module $pin_registers {
    foreach {side name} [list out $start_name in $end_name] {
      if {[string match $module.* $name]} {
        set key $module,$side
        if {![info exists pins($key)] || $slack < [lindex $pins($key) 0]} {
          set pins($key) [list $slack [expr {$side eq "out" ? $start_name : $end_name}]]
        }
      }
    }
  }
}

set period [expr {[get_property [get_clocks clk] period]}]
set report [open $out w]
puts $report "$level $stage, func, slow corner, $source, clk period $period ps"
puts $report [format "%-11s %8s %7s %8s  %s" class slack margin "less" "worst path"]
foreach class $classes {
  if {$worst($class) eq ""} {
    puts $report [format "%-11s %8s" $class "none"]
    continue
  }
  lassign $worst($class) slack need text
  puts $report [format "%-11s %8.1f %7d %8.1f  %s" $class $slack $need [expr {$slack - $need}] $text]
}
puts $report ""
puts $report [format "%-16s %9s %9s %9s  %s" "pin register" "in" "out" "sum" "margins in + out"]
foreach module $pin_registers {
  if {![info exists pins($module,in)] || ![info exists pins($module,out)]} {
    continue
  }
  set in [lindex $pins($module,in) 0]
  set out_slack [lindex $pins($module,out) 0]
  puts $report [format "%-16s %9.1f %9.1f %9.1f  %d" $module $in $out_slack [expr {$in + $out_slack}] \
    [expr {$margin(input) + $margin(output)}]]
}
close $report
