# Release 1.1 on the routed 1.0 top: every channel reloads CHn_CFG after
# either reset (reload request from the clk side, presetn marks every
# channel). No 1.0 cell moves, fill goes only where a new cell stands, and
# only the nets whose pins changed are routed again.

source flow/common.tcl
set eco_dir $::env(ECO_DIR)
set start $::env(ECO_START)
set report $eco_dir/eco.rpt
file delete $report

read_db $start
read_timing {ss ff}
set ::clock_tree_built 1
read_sdc $build_dir/1_synth.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $lib_dont_use
set_routing_layers -signal $floorplan(routing_layers) -clock $route(clock_layers)
foreach adjustment $route(layer_adjustment) {
  set_global_routing_layer_adjustment {*}$adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# The global router follows every netlist change from here on.
global_route -start_incremental

# Lookups in the 1.0 netlist
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

# New cells and nets, with the nets they touch
set new_cells {}
set touched {}

proc add_cell {master name connections} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  dict set ::touched $name 1
  return $net
}

proc move_pin {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$old getName] 1
  dict set ::touched [$net getName] 1
}

# registers of 1.0 that the change reads, by their inverted outputs
set pending_flops {}
set pending_n {}
set mask_n {}
foreach n {0 1 2 3} {
  lappend pending_flops "u_apb.config_pending\[$n\]\$_SDFF_PP0_"
  lappend pending_n [pin_net "u_apb.config_pending\[$n\]\$_SDFF_PP0_" QN]
  lappend mask_n [pin_net "u_apb.cfg_request_mask\[$n\]\$_DFFE_PP_" QN]
}
set request_n [pin_net "u_apb.cfg_request_q\$_SDFF_PP0_" QN]
set loaded_n [pin_net "u_apb.cfg_loaded\$_SDFF_PP0_" QN]
set ack_sync_flop "u_apb.u_cfg_acknowledge_sync.stage2\$_SDFF_PP0_"
set ack_sync_n [pin_net $ack_sync_flop QN]
set request_sync_n [pin_net "u_config.u_request_sync.stage2\$_DFF_P_" QN]
set armed_n [pin_net "u_config.armed\$_SDFF_PP0_" QN]
set ack_flop "u_config.acknowledge_q\$_SDFF_PP0_"
set ack_n [pin_net $ack_flop QN]
set reset_config_n [pin_net "reset_config\$_DFF_P_" QN]

# The pclk reset, active high, as the acknowledge synchronizer's second
# stage takes it: that stage's input is NOR(reset, first stage inverted).
set ack_sync1_n [pin_net "u_apb.u_cfg_acknowledge_sync.stage1\$_SDFF_PP0_" QN]
set pclk_reset ""
foreach iterm [[pin_net $ack_sync_flop D] getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set gate [$iterm getInst]
  }
}
if {![string match NOR2* [[$gate getMaster] getName]]} {
  error "eco: the acknowledge synchronizer's second stage is fed by [[$gate getMaster] getName]"
}
foreach pin {A B} {
  set net [[$gate findITerm $pin] getNet]
  if {$net ne $ack_sync1_n} {
    set pclk_reset $net
  }
}
if {$pclk_reset eq ""} {
  error "eco: no pclk reset at [$gate getName]"
}

# Clocks and scan enable of the new flops: the leaf nets of a neighbour in
# the same clock domain
set clk_leaf [pin_net $ack_flop CLK]
set pclk_leaf [pin_net $ack_sync_flop CLK]
set scan_enable_clk [pin_net $ack_flop SE]
set scan_enable_pclk [pin_net $ack_sync_flop SE]
dict set touched [$clk_leaf getName] 1
dict set touched [$pclk_leaf getName] 1
dict set touched [$scan_enable_clk getName] 1
dict set touched [$scan_enable_pclk getName] 1

# Netlist change, as the patched RTL asks for it
# clk side: u_config.reload_q is set in reset and cleared by a captured
# request that carries all four channels.
set reload_name "u_config.reload_q\$_SDFFE_PP1P_"
set reload_qn [add_net "eco_reload_q_n"]
set reload_d [add_net "eco_reload_d"]
set mask_missing [add_net "eco_mask_missing"]
set request_full [add_net "eco_request_full"]
set clear [add_net "eco_reload_clear"]
add_cell OR4x1_ASAP7_75t_R eco_mask_missing_or \
  [list A [lindex $mask_n 0] B [lindex $mask_n 1] C [lindex $mask_n 2] D [lindex $mask_n 3] Y $mask_missing]
add_cell NOR3x1_ASAP7_75t_R eco_request_full_nor \
  [list A $request_sync_n B $armed_n C $mask_missing Y $request_full]
add_cell AND2x2_ASAP7_75t_R eco_reload_clear_and \
  [list A $request_full B $ack_n Y $clear]
add_cell OAI21x1_ASAP7_75t_R eco_reload_d_oai \
  [list A1 $reload_qn A2 $clear B $reset_config_n Y $reload_d]
add_cell SDFHx1_ASAP7_75t_R $reload_name \
  [list CLK $clk_leaf D $reload_d QN $reload_qn SE $scan_enable_clk]

# pclk side: two-stage synchronizer of the reload request
set sync1_name "u_apb.u_cfg_reload_sync.stage1\$_SDFF_PP0_"
set sync2_name "u_apb.u_cfg_reload_sync.stage2\$_SDFF_PP0_"
set sync1_d [add_net "eco_reload_sync1_d"]
set sync1_qn [add_net "eco_reload_sync1_n"]
set sync2_d [add_net "eco_reload_sync2_d"]
set sync2_qn [add_net "eco_reload_sync2_n"]
add_cell NOR2x1_ASAP7_75t_R eco_reload_sync1_nor [list A $pclk_reset B $reload_qn Y $sync1_d]
add_cell SDFHx1_ASAP7_75t_R $sync1_name \
  [list CLK $pclk_leaf D $sync1_d QN $sync1_qn SE $scan_enable_pclk]
add_cell NOR2x1_ASAP7_75t_R eco_reload_sync2_nor [list A $pclk_reset B $sync1_qn Y $sync2_d]
add_cell SDFHx1_ASAP7_75t_R $sync2_name \
  [list CLK $pclk_leaf D $sync2_d QN $sync2_qn SE $scan_enable_pclk]

# pclk side: a reload marks every channel between requests unless all are
# marked, and presetn marks every channel. The 1.0 next state of a mark is
# (not reset) and (next), so reset or take or that next state is the new one.
set reload_sync [add_net "eco_reload_sync"]
set unmarked [add_net "eco_some_unmarked"]
set idle_unmarked [add_net "eco_idle_unmarked"]
set mark_all [add_net "eco_mark_all"]
add_cell INVx1_ASAP7_75t_R eco_reload_sync_inv [list A $sync2_qn Y $reload_sync]
add_cell OR4x1_ASAP7_75t_R eco_unmarked_or \
  [list A [lindex $pending_n 0] B [lindex $pending_n 1] C [lindex $pending_n 2] D [lindex $pending_n 3] Y $unmarked]
add_cell AND4x1_ASAP7_75t_R eco_idle_unmarked_and \
  [list A $request_n B $loaded_n C $ack_sync_n D $unmarked Y $idle_unmarked]
add_cell AO21x1_ASAP7_75t_R eco_mark_all_ao \
  [list A1 $idle_unmarked A2 $reload_sync B $pclk_reset Y $mark_all]
foreach n {0 1 2 3} flop $pending_flops {
  set old_d [pin_net $flop D]
  set new_d [add_net "eco_config_pending_d_$n"]
  add_cell OR2x2_ASAP7_75t_R "eco_config_pending_or_$n" [list A $old_d B $mark_all Y $new_d]
  move_pin $flop D $new_d
}
puts "eco: [llength $new_cells] cells added to the netlist"

# Placement
# Each new cell goes to the nearest free sites of a row near the cells that
# it joins, where only fill stands. Fill on those sites is taken out, and no
# other cell moves.
proc is_fill {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Rows by height above the core's first row; macros split a row into
# segments at the same height.
array set segments {}
set row_bottom ""
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) $row
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
    set row_bottom [$box yMin]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
}
set row_count [expr {([lindex [lsort -integer [array names segments]] end] - $row_bottom) / $row_height + 1}]

# Obstacles and fill by row index
proc row_span {y_min y_max} {
  set first [expr {max(0, ($y_min - $::row_bottom) / $::row_height)}]
  set last [expr {min($::row_count - 1, ($y_max - 1 - $::row_bottom) / $::row_height)}]
  return [list $first $last]
}

array set obstacles {}
array set fills {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  lassign [row_span [$box yMin] [$box yMax]] first last
  for {set index $first} {$index <= $last} {incr index} {
    if {[is_fill $inst]} {
      lappend fills($index) [list [$box xMin] [$box xMax] $inst]
    } else {
      lappend obstacles($index) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lassign [row_span [$box yMin] [$box yMax]] first last
  for {set index $first} {$index <= $last} {incr index} {
    lappend obstacles($index) [list [$box xMin] [$box xMax]]
  }
}

# Centre of the cells that a new cell joins, leaving out scan enable, reset
# and other nets of more than twelve pins, which reach far. A flop also
# counts its leaf clock net.
proc target_of {inst} {
  set skip [list [$::scan_enable_clk getName] \
    [$::scan_enable_pclk getName] [$::pclk_reset getName]]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $skip || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] joins no placed cell"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Nearest legal x in one row for a cell of the given width, or an empty list
proc free_x {index width target_x} {
  set y [expr {$::row_bottom + $index * $::row_height}]
  if {![info exists ::segments($y)]} {
    return {}
  }
  set spans [expr {[info exists ::obstacles($index)] ? $::obstacles($index) : {}}]
  set spans [lsort -integer -index 0 $spans]
  set best {}
  foreach row $::segments($y) {
    set site_width [[$row getSite] getWidth]
    set box [$row getBBox]
    set origin [$box xMin]
    set gaps {}
    set from [$box xMin]
    foreach span $spans {
      lassign $span x_min x_max
      if {$x_max <= $from} {
        continue
      }
      if {$x_min > $from} {
        lappend gaps [list $from [expr {min($x_min, [$box xMax])}]]
      }
      set from [expr {max($from, $x_max)}]
      if {$from >= [$box xMax]} {
        break
      }
    }
    if {$from < [$box xMax]} {
      lappend gaps [list $from [$box xMax]]
    }
    foreach gap $gaps {
      lassign $gap low high
      set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$origin + (($high - $origin) / $site_width) * $site_width - $width}]
      if {$high < $low} {
        continue
      }
      set x [expr {$origin + (($target_x - $width / 2 - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $low), $high)}]
      if {$best eq "" || abs($x + $width / 2 - $target_x) < abs([lindex $best 0] + $width / 2 - $target_x)} {
        set best [list $x $row]
      }
    }
  }
  return $best
}

set removed_fill {}
foreach inst $new_cells {
  lassign [target_of $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set target_row [expr {max(0, min($row_count - 1, ($target_y - $row_bottom) / $row_height))}]
  set best {}
  for {set offset 0} {$offset < 40} {incr offset} {
    foreach index [list [expr {$target_row - $offset}] [expr {$target_row + $offset}]] {
      if {$index < 0 || $index >= $row_count} {
        continue
      }
      set found [free_x $index $width $target_x]
      if {$found eq ""} {
        continue
      }
      lassign $found x row
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($index - $target_row) * $row_height}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x $row]
      }
    }
    if {$best ne "" && [lindex $best 0] < $offset * $row_height} {
      break
    }
  }
  if {$best eq ""} {
    error "eco: no free sites near [$inst getName]"
  }
  lassign $best cost index x row
  set y_min [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y_min
  $inst setPlacementStatus PLACED
  lappend obstacles($index) [list $x [expr {$x + $width}]]

  # fill under the new cell
  if {[info exists fills($index)]} {
    set kept {}
    foreach fill $fills($index) {
      lassign $fill x_min x_max fill_inst
      if {$x_min < $x + $width && $x_max > $x} {
        lappend removed_fill [$fill_inst getName]
        odb::dbInst_destroy $fill_inst
      } else {
        lappend kept $fill
      }
    }
    set fills($index) $kept
  }
  puts [format "eco: %-44s at (%.3f, %.3f) um, %.1f um from its target" [$inst getName] \
    [microns $x] [microns $y_min] [microns $cost]]
}
puts "eco: [llength $removed_fill] fill cells taken out"
set file [open $eco_dir/eco_fill_removed.txt w]
puts $file [join [lsort -dictionary $removed_fill] "\n"]
close $file
check_placement -verbose

# Scan
# Each new flop joins a chain of its own clock just ahead of the nearest
# flop of that chain. The synchronizer's two stages go in together, so its
# first stage is followed by its second.
set chains {}
set chain_head {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) (\S+)$} $line -> bit root length polarity]} {
    set chain $bit
    dict set chain_head $bit $root
    dict set chains $bit {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  } elseif {[string trim $line] ne ""} {
    error "eco: cannot parse chains line '$line'"
  }
}
close $file

proc center_of {name} {
  set box [[find_inst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc insert_in_chain {root unit} {
  lassign [center_of [lindex $unit 0]] x y
  set best {}
  dict for {bit names} $::chains {
    if {[dict get $::chain_head $bit] ne $root} {
      continue
    }
    set position 0
    foreach name $names {
      if {![regexp {(^|\.)stage2($|[^A-Za-z0-9_])} $name]} {
        lassign [center_of $name] name_x name_y
        set distance [expr {abs($name_x - $x) + abs($name_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $bit $position $name]
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "eco: no chain on $root"
  }
  lassign $best distance bit position next
  set link [[[find_inst $next] findITerm SI] getNet]
  dict set ::touched [$link getName] 1
  foreach name $unit {
    [[find_inst $name] findITerm SI] connect $link
    set link [pin_net $name QN]
  }
  move_pin $next SI $link
  dict set ::chains $bit [linsert [dict get $::chains $bit] $position {*}$unit]
  puts [format "eco: %s in chain %d ahead of %s, %.1f um away" [join $unit " and "] $bit $next [microns $distance]]
}

insert_in_chain clk [list $reload_name]
insert_in_chain pclk [list $sync1_name $sync2_name]

set file [open $eco_dir/6_scan_stitch.chains w]
dict for {bit names} $chains {
  set length [llength $names]
  puts $file "chain $bit clock [dict get $chain_head $bit] length $length [expr {$length % 2 ? "inverted" : "true"}]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file

# Routing
# The wires of every net whose pins changed go, and the incremental global
# route and the detailed router lay only those again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1

# Fill again where a new cell left sites free
filler_placement -prefix ECO_FILL_ $final(fill_cells)
global_connect
check_placement
set violations [router_violations $eco_dir/eco_drc.rpt]

# No 1.0 cell may have moved or gone, apart from the fill taken out
set moved 0
dict for {name start_place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed_fill} {
      puts "eco: 1.0 cell $name is gone"
      incr moved
    }
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $start_place} {
    puts "eco: 1.0 cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved cells of 1.0 moved or went"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_parasitics -ext_model_file $final(extraction_rules)
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_corners $report "eco, routed and extracted, $violations router violations"
set out [open $report a]
puts $out "cells added: [llength $new_cells] logic, [expr {[llength [$block getInsts]] - $start_insts + [llength $removed_fill] - [llength $new_cells]}] fill"
puts $out "fill taken out: [llength $removed_fill]"
puts $out "nets touched: [dict size $touched]"
close $out

# The flow's constraints leave scan_en and test_mode free, and the paths
# from them through the reset bypass now end at the new marks. Both sign-off
# modes hold these pins constant, so the worst paths are listed without them.
set out [open $report a]
puts $out "eco, routed and extracted, without paths from $route(static_inputs)"
foreach corner $session_corners {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1] {
      if {[get_full_name [get_property $path startpoint]] ni $route(static_inputs)} {
        set worst [get_property $path slack]
        break
      }
    }
    puts $out [format "  %-7s %-5s worst %7.1f ps" $corner $check $worst]
  }
}
close $out
set eco_pins [get_pins -of_objects [get_cells eco_*]]
sta::redirect_file_append_begin $report
report_design_area
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -through $eco_pins -digits 1
report_checks -path_delay min -corner fast -through $eco_pins -digits 1
sta::redirect_file_end
