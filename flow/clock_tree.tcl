# Clock tree, then setup and hold repair at the slow and fast corners

source flow/common.tcl
open_stage 7_detail_place {ss ff}
set block [ord::get_db_block]

# SRAM clock pins off the clock
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts(detached_masters)} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock"
  }
  lappend detached [list $inst [$net getName]]
  $iterm disconnect
}

# tree
clock_tree_synthesis -buf_list $lib_clock_cells -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  {*}$tool_options(clock_tree)

# Each SRAM gets a clock buffer of its own, driven from the parent net of
# the leaf buffer of the nearest register that hangs straight off its old
# clock net. Its clock pin (25 fF) would slow a shared leaf and every
# register on it.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  dict lappend leaves [tree_root $net] [list {*}[$inst getLocation] $driver]
}

set index 0
foreach pair $detached {
  lassign $pair inst root
  if {![dict exists $leaves $root]} {
    error "clock tree: no buffered register on $root for [$inst getName]"
  }
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_x leaf_y driver
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set leaf_buffer [lindex $best 1]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(sram_buffer)] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s from %s" [$inst getName] [$buffer getName] [$parent getName]]
  incr index
}
global_connect
detailed_placement

# Port budgets now follow the tree.
set ::clock_tree_built 1
read_sdc $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
set_wire_values
estimate_parasitics -placement
puts "clock tree: before repair"
foreach corner $session_corners {
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
unset_dont_use $lib_hold_cells
repair_timing -hold -hold_margin $cts(hold_margin)

set_dont_use $lib_dont_use

# Delay cells at the head of a long net, such as an address shared by two
# banks across the partition, break the slew limit. After repair_design the
# second hold pass mends what it took back with plain buffers alone.
repair_design
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
optimize_mirroring
check_placement

# The scan enable reaches every flop, so it must leave here as a tree of
# buffers and inverters, which repair_design builds from the slew and load
# limits.
proc buffer_tree {net depth} {
  set loads 0
  set buffers 0
  set deepest $depth
  set widest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_buffers below_depth below_widest
      incr buffers [expr {$below_buffers + 1}]
      set deepest [expr {max($deepest, $below_depth)}]
      set widest [expr {max($widest, $below_widest)}]
    }
  }
  return [list $buffers $deepest [expr {max($widest, $loads)}]]
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet] 0] buffers depth widest
puts "clock tree: scan enable tree of $buffers buffers, $depth levels, at most $widest loads a net"
if {$widest > $cts(scan_enable_fanout)} {
  error "clock tree: a scan enable net drives $widest loads, over $cts(scan_enable_fanout)"
}

estimate_parasitics -placement
save_stage 8_cts
report_stage 8_cts
append_report $build_dir/8_cts.rpt {
  report_clock_latency -corner slow -digits 1
  report_clock_latency -corner fast -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -corner slow -digits 1
  report_clock_skew -corner fast -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
