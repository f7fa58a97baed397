# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT [PARTITION_LIB]
# The top takes the partition as a black box, or as a hard macro from the
# partition's slow Liberty view where one is given.
lassign $argv level out partition_lib
source build/lib/library.tcl
set_thread_count 4

# Libraries at the slow corner, SRAMs last
read_liberty $lib_ss
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}
set_dont_use $lib_dont_use_synthesis
read_lef $lib_tech_lef {*}$lib_cell_lefs {*}$lib_macro_lefs

# Sources: the SRAM models, the latch clock gate and the reset bypass give
# way to kit cells
set sources [list rtl/osp_pkg.sv tools/osp_clock_gate_icg.sv tools/osp_reset_sync_cells.sv]
foreach file [lsort [glob rtl/common/*.sv]] {
  if {[file tail $file] ni {osp_clock_gate.sv osp_reset_sync.sv}} {
    lappend sources $file
  }
}
if {$level eq "osp_chan"} {
  lappend sources {*}[lsort [glob rtl/chan/*.sv]]
  read_rtl -top osp_chan {*}$sources
} elseif {$partition_lib eq ""} {
  lappend sources {*}[lsort [glob rtl/chan/*.sv]] {*}[lsort [glob rtl/top/*.sv]]
  read_rtl -top moshi_osp -blackbox osp_chan {*}$sources
} else {
  lappend sources {*}[lsort [glob rtl/top/*.sv]]
  read_rtl -top moshi_osp {*}$sources
}

# Registers keep the RTL's names and values, so the swap to scan flops and
# the register-by-register checks find every one of them. Where a choice's
# arms agree, the gates agree too while its select is still unknown after
# power-up, so a four-state simulation of the netlist shows no x that the
# RTL lacks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms
if {$level eq "osp_chan"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs {rst_n presetn}
}
set_tie_cells -high $lib_tie_high -low $lib_tie_low

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Register paths are timed 5% longer than the sign-off derate, to leave room
# for what placement and the clock tree lose. High effort also builds at medium
# effort and keeps the better netlist, in about a minute a level.
set_layout_estimate -figures {derate 0.05}
file delete -force $out/1_synth_stages
synthesize -effort high -stages $out/1_synth_stages

# Netlist, constraints and reports
write_netlist $out/1_synth.v
file copy -force constraints/$level.sdc $out/1_synth.sdc
write_register_record $out/1_synth_registers.tsv
report_results > $out/1_synth_results.txt
report_cell_usage -flat > $out/1_synth_cells.txt
report_estimate -path_count 4 > $out/1_synth_estimate.txt
report_checks -path_count 20 -format end > $out/1_synth_endpoints.txt
report_checks -path_count 5 > $out/1_synth_paths.txt
report_check_types > $out/1_synth_checks.txt

# Counts: every cell, logic without buffers and ties, flops, gates, SRAMs
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  dict incr counts all
  if {[get_property $cell is_macro] || [string match fakeram* $master] || $master eq "osp_chan"} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  }
}
dict set counts logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set report [open $out/1_synth_counts.txt w]
dict for {name value} $counts {
  if {[string match *area $name]} {
    puts $report [format "%-12s %.1f" $name $value]
  } else {
    puts $report [format "%-12s %s" $name $value]
  }
}
set slack [worst_slack]
if {$slack > 1e29} {
  puts $report [format "%-12s none" worst_slack]
} else {
  puts $report [format "%-12s %.1f" worst_slack $slack]
}
close $report
