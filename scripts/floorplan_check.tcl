# Floorplan and scan targets of a placed level, read from its DEF

set level $::env(LEVEL)
set stage $::env(STAGE)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$level
# DEF names another DEF of the level, to be held to the same targets.
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$stage.def"}]
source build/lib/library.tcl
source flow/settings/$level.tcl
source scripts/pin_order.tcl

# Targets of the floorplan
set target(osp_chan,utilization) 0.52
set target(osp_chan,top_layer) M6
set target(osp_chan,supply_pins) M6
set target(moshi_osp,top_layer) M7
set target(moshi_osp,supply_layers) {M8 M9}
set target(moshi_osp,supply_pins) M9
set target(moshi_osp,channel) 12.0
set target(moshi_osp,aspect) {1.8 2.2}
set target(orientations) {R0 R180 MX MY}

read_lef $lib_tech_lef
foreach lef [concat $lib_cell_lefs $lib_macro_lefs] {
  read_lef $lef
}
if {$level eq "moshi_osp"} {
  read_lef $build_root/osp_chan/views/osp_chan.lef
}
read_def $def

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set checks 0

proc check {ok message} {
  incr ::checks
  if {$ok} {
    puts "floorplan check: pass  $message"
  } else {
    puts "floorplan check: FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# routing layers
set top_layer $target($level,top_layer)
check [expr {$floorplan(top_layer) eq $top_layer
    && [lindex [split $floorplan(routing_layers) -] end] eq $top_layer}] \
  "signal routing set up to $floorplan(routing_layers), target up to $top_layer"
set highest_pin 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers [$layer getName] 1
      } else {
        set highest_pin [expr {max($highest_pin, [$layer getRoutingLevel])}]
      }
    }
  }
}
check [expr {$highest_pin <= [layer_level $top_layer]}] \
  "signal pins on layers up to $top_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set allowed [expr {[layer_level $top_layer]}]
if {$level eq "moshi_osp"} {
  set allowed [layer_level [lindex $target(moshi_osp,supply_layers) end]]
}
set above {}
foreach layer $supply_layers {
  if {[layer_level $layer] > $allowed} {
    lappend above $layer
  }
}
check [expr {[llength $above] == 0}] "supply grid on $supply_layers"
set supply_pin_layers [dict keys $supply_pin_layers]
check [expr {$supply_pin_layers eq [list $target($level,supply_pins)]
    && $pdn(pin_layer) eq $target($level,supply_pins)}] \
  "supply pins on [join $supply_pin_layers {, }], target $target($level,supply_pins)"

# outline and utilization at the floorplan
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "osp_chan"} {
  set area 0.0
  set floorplan_def [open $build_dir/2_floorplan.def]
  set in_components 0
  while {[gets $floorplan_def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL" && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $floorplan_def
  set utilization [expr {$area / $core_area}]
  check [expr {abs($utilization - $target(osp_chan,utilization)) <= 0.03
      && $utilization <= $target(osp_chan,utilization) + 0.005}] \
    [format "utilization at the floorplan %.1f%%, target %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $target(osp_chan,utilization)}]]
} else {
  set aspect [expr {$die_width / $die_height}]
  lassign $target(moshi_osp,aspect) low high
  check [expr {$aspect >= $low && $aspect <= $high}] \
    [format "outline %.2f x %.2f um, %.2f:1, long side south" $die_width $die_height $aspect]
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check [expr {$orient in $target(orientations)}] "macro $name turned $orient"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "macro $name inside the core"
  check [expr {[$box yMin] % [expr {round(0.048 * $dbu)}] == 0}] \
    "macro $name on the M4 track grid"
}

# Which way a macro's pins face: the kit's SRAMs and the partition's
# channel pins face west, south, in R0.
proc pins_face {inst} {
  switch [$inst getOrient] {
    R0 { return west }
    MY { return east }
    default { return other }
  }
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc side_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2 < $::core_middle_x ? "west" : "east"}]
}

if {$level eq "osp_chan"} {
  set banks [instances_of $floorplan(staging_master)]
  check [expr {[llength $banks] == 4}] "four staging banks, found [llength $banks]"
  foreach bank $banks {
    set side [side_of $bank]
    set facing [pins_face $bank]
    check [expr {($side eq "west" && $facing eq "east") || ($side eq "east" && $facing eq "west")}] \
      "staging bank [$bank getName] on the $side side, pins facing $facing"
  }
  set records [instances_of $floorplan(record_master)]
  check [expr {[llength $records] == 1}] "one record SRAM, found [llength $records]"
  foreach record $records {
    set box [$record getBBox]
    set facing [pins_face $record]
    check [expr {[$box yMin] >= $core_middle_y
        && $facing ne [side_of $record] && $facing ne "other"}] \
      "record SRAM in the north half, pins facing $facing into the core"
  }
} else {
  set partitions [instances_of $floorplan(partition_master)]
  check [expr {[llength $partitions] == 4}] "four partitions, found [llength $partitions]"
  set ordered {}
  foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> index
    lappend ordered [list $index $inst]
  }
  set previous_east [$core xMin]
  set row_y ""
  set widest 0
  foreach pair [lsort -integer -index 0 $ordered] {
    lassign $pair index inst
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq "R0"}] "partition [$inst getName] in R0"
    if {$row_y eq ""} {
      set row_y [$box yMin]
    }
    set widest [expr {max($widest, [$box xMin] - ($index == 0 ? [$die xMin] : $previous_east))}]
    check [expr {[$box yMin] == $row_y && [$box xMin] > $previous_east}] \
      "partition [$inst getName] in the row, west to east"
    set previous_east [$box xMax]
  }
  set widest [expr {max($widest, [$die xMax] - $previous_east)}]
  check [expr {[um $widest] <= $target(moshi_osp,channel)}] \
    [format "channels at most %.2f um wide, target %.0f" [um $widest] $target(moshi_osp,channel)]
  set south_channel [expr {$row_y - [$die yMin]}]
  check [expr {[um $south_channel] <= $target(moshi_osp,channel)}] \
    [format "south channel %.2f um wide, target %.0f" [um $south_channel] $target(moshi_osp,channel)]
  foreach role {gather scoreboard} side {west east} facing {east west} {
    set found [instances_of $floorplan(${role}_master)]
    check [expr {[llength $found] == 1}] "one $role SRAM"
    foreach sram $found {
      check [expr {[side_of $sram] eq $side && [pins_face $sram] eq $facing
          && [[$sram getBBox] yMin] >= $row_y + [[[lindex $partitions 0] getMaster] getHeight]}] \
        "$role SRAM in the north strip at the $side end, pins facing $facing"
    }
  }
}

# keep-outs: no row within the halo of a macro, and a low-density band
# along each SRAM's pin edge
set halo [expr {round($floorplan(macro_halo) * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set crossed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr crossed
    }
  }
  check [expr {$crossed == 0}] "no row within the halo of [$inst getName]"
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "osp_chan"} {
    continue
  }
  set box [$inst getBBox]
  set band 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft] && [$blockage_box yMin] == [$box yMin]
        && ([$blockage_box xMin] >= [$box xMax] || [$blockage_box xMax] <= [$box xMin])
        && abs(([$blockage_box xMin] + [$blockage_box xMax]) / 2
          - ([pins_face $inst] eq "east" ? [$box xMax] : [$box xMin])) < 5 * $dbu} {
      set band 1
    }
  }
  check $band "hold-buffer band along the pins of [$inst getName]"
}

# pins: edge and west-to-east order
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
check [expr {[llength [pin_order_unplaced $level $ports]] == 0}] "every port in the pin order"
set pin_layer [$tech findLayer $pins(layer)]
set track_grid [$block findTrackGrid $pin_layer]
if {$track_grid eq "NULL"} {
  error "floorplan check: no $pins(layer) tracks in the design"
}
lassign [$track_grid getGridPatternX 0] track_offset track_count track_pitch
set off_track {}
foreach port $ports {
  foreach bpin [[$block findBTerm $port] getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x - $track_offset) % $track_pitch != 0} {
      lappend off_track $port
    }
  }
}
check [expr {[llength $off_track] == 0}] \
  "signal pins on the $pins(layer) tracks[expr {[llength $off_track] ? ": off [lrange $off_track 0 4]" : ""}]"
foreach edge {south north} {
  set previous ""
  set in_order 1
  set on_edge 1
  foreach group [pin_order $level $edge $ports] {
    foreach port [lindex $group 1] {
      set bterm [$block findBTerm $port]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$edge eq "south" && [$box yMin] != [$die yMin]
          || $edge eq "north" && [$box yMax] != [$die yMax]} {
        set on_edge 0
      }
      if {$previous ne "" && $x <= $previous} {
        set in_order 0
      }
      set previous $x
    }
  }
  check $on_edge "$edge pins on the $edge edge"
  check $in_order "$edge pins west to east in the pin order"
}
if {$level eq "moshi_osp"} {
  set straight 1
  foreach pair [lsort -integer -index 0 $ordered] {
    lassign $pair index inst
    set master [$inst getMaster]
    set origin_x [lindex [$inst getLocation] 0]
    foreach group [pin_order $level south $ports] {
      if {[lindex $group 0] ne "ch$index"} {
        continue
      }
      foreach port [lindex $group 1] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set mterm [$master findMTerm [string map [list ch$index ch] $port]]
        set inner [[lindex [$mterm getMPins] 0] getBBox]
        if {([$box xMin] + [$box xMax]) / 2 != $origin_x + ([$inner xMin] + [$inner xMax]) / 2} {
          set straight 0
        }
      }
    }
  }
  check $straight "channel pins straight below the partitions' own"
}

# scan chains, traced through the netlist from each scan input
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next scan input or scan output that a net reaches through buffers
proc next_in_chain {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [$inst getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

# Spare cells that an ECO has used, one a line with its master, from the
# file that SPARES_USED names. A used spare flop is traced like any other.
set used_spares {}
set used_given [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
if {$used_given} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set used_spares [lindex $line 0] [lindex $line 1]
    } elseif {[string trim $line] ne ""} {
      error "floorplan check: cannot parse '$line' in $::env(SPARES_USED)"
    }
  }
  close $file
}

set flops {}
set spare_flops 0
set used_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {[dict exists $used_spares $name]} {
      dict set flops $name 0
      lappend used_flops $name
    } elseif {[string match $spare(prefix)* $name]} {
      incr spare_flops
    } else {
      dict set flops $name 0
    }
  }
}
set expected_chains 0
set traced 0
set chains_ok 1
foreach chain_setting $scan(chains) {
  set root [lindex $chain_setting 0]
  foreach bit [lrange $chain_setting 1 end] {
    incr expected_chains
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    set spare_taken ""
    set used_taken 0
    while {$net ne "NULL"} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set ended [expr {$object eq "scan_out\[$bit\]"}]
        break
      }
      set name [$object getName]
      if {![dict exists $flops $name]} {
        set spare_taken $name
        break
      }
      if {[dict get $flops $name]} {
        break
      }
      dict set flops $name 1
      if {$name in $used_flops} {
        incr used_taken
      }
      dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
      incr length
      set last $name
      set net [[$object findITerm QN] getNet]
    }
    set clocks [dict keys $clocks]
    set last_is_first_stage [regexp {(^|\.)stage1($|[^A-Za-z0-9_])} $last]
    set ok [expr {$ended && $length > 0 && $clocks eq [list $root] && !$last_is_first_stage
      && $spare_taken eq ""}]
    check $ok "chain $bit: $length flops on [join $clocks {, }] from scan_in\[$bit\] to scan_out\[$bit\][expr {$used_taken ? ", $used_taken of them used spares" : ""}][expr {$spare_taken ne "" ? ", takes spare $spare_taken" : ""}]"
    incr traced $length
  }
}
set used_outside {}
foreach name $used_flops {
  if {![dict get $flops $name]} {
    lappend used_outside $name
    dict unset flops $name
  }
}
set loose [llength [lsearch -all -exact [dict values $flops] 0]]
set outside "$spare_flops[expr {$used_given ? " unused" : ""}] spare flops outside the chains"
if {$used_given} {
  append outside ", [expr {[llength $used_flops] - [llength $used_outside]}] used spare flops on chains\
    and [llength $used_outside] outside them[expr {[llength $used_outside] ? " ([join $used_outside {, }])" : ""}]"
}
check [expr {$loose == 0}] "every scan flop on a chain, $loose left over, $outside"
check [expr {$traced > 0}] "$expected_chains chains, $traced flops"

# A synchronizer's first stage feeds no scan input but its own second stage.
set paired 1
dict for {name seen} $flops {
  if {![regexp {(^|\.)stage1($|[^A-Za-z0-9_])} $name]} {
    continue
  }
  set inst [$block findInst $name]
  foreach next [next_in_chain [[$inst findITerm QN] getNet]] {
    lassign $next kind object
    set partner [regsub {((^|\.)stage)1($|[^A-Za-z0-9_])} $name {\12\3}]
    if {$kind ne "flop" || [$object getName] ne $partner} {
      set paired 0
    }
  }
}
check $paired "synchronizer first stages followed by their second stage"

# spare cells: every group whole, inputs tied within it, flops clocked, and
# every logic cell within the stated distance of a group. A used spare is
# held instead to being in use: an input off the ties, a load on its output
# and, for a flop, a clock. Its group is no longer whole.
set expected {}
foreach entry $spare(group) {
  dict incr expected [lindex $entry 0] [lindex $entry 1]
}
dict incr expected $spare(tie_low)
dict incr expected $spare(tie_high)
set groups {}
foreach inst [$block getInsts] {
  if {[regexp "^[string map {* \\*} $spare(prefix)](\\d+)_" [$inst getName] -> index]} {
    dict lappend groups $index $inst
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match $spare(flop) [[$inst getMaster] getName]]
      && ![string match $spare(prefix)* [$inst getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set whole {}
set spare_cells 0
set flopless_groups 0
set used_faults {}
set used_groups 0
dict for {index members} $groups {
  set found {}
  set x1 ""
  set loose {}
  set used_members 0
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    dict incr found $master_name
    incr spare_cells
    set box [$inst getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    if {![$inst isFixed]} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[dict exists $used_spares [$inst getName]]} {
      incr used_members
      set driven 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
          }
          continue
        }
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
              set driver [[$other getInst] getMaster]
            }
          }
        }
        if {$driver eq ""} {
          lappend used_faults "[$inst getName]/$pin undriven"
        } elseif {[$driver getName] ni [list $spare(tie_low) $spare(tie_high)]} {
          set driven 1
        }
        if {[string match $spare(flop) $master_name] && $pin eq "CLK"
            && ($net eq "NULL" || [clock_root $net] ni $spare(clocks))} {
          lappend used_faults "[$inst getName]/CLK on no clock"
        }
      }
      if {!$driven} {
        lappend used_faults "[$inst getName] left tied"
      }
      if {!$loaded} {
        lappend used_faults "[$inst getName] drives nothing"
      }
      continue
    }
    if {$master_name in [list $spare(tie_low) $spare(tie_high)]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend loose "[$inst getName]/$pin drives [$net getName]"
        }
      } elseif {[string match $spare(flop) $master_name] && $pin eq "CLK"} {
        set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
        if {$root ni $spare(clocks)} {
          lappend loose "[$inst getName]/CLK on no clock"
        }
      } else {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
              set driver [[$other getInst] getName]
            }
          }
        }
        if {![string match [format "%s%s_tie_*" $spare(prefix) $index] $driver]} {
          lappend loose "[$inst getName]/$pin not tied in its group"
        }
      }
    }
  }
  set name $spare(prefix)$index
  set missing {}
  set flopless [expr {![dict exists $found [lindex [dict keys $expected $spare(flop)] 0]]}]
  dict for {master_name count} $expected {
    set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
    # A group far from every register carries its gates alone.
    if {$flopless && [string match $spare(flop) $master_name]} {
      continue
    }
    if {$have != $count} {
      lappend missing "$master_name $have of $count"
    }
  }
  # A group without flops must have no register nearer than the distance,
  # less the reach by which the group may have moved off its grid point.
  if {$flopless} {
    incr flopless_groups
    set center_x [expr {($x1 + $x2) / 2}]
    set center_y [expr {($y1 + $y2) / 2}]
    set limit [expr {($spare(distance) - $spare(reach)) * $::dbu}]
    foreach register $registers {
      if {hypot([lindex $register 0] - $center_x, [lindex $register 1] - $center_y) < $limit} {
        lappend missing "no flops with a register within [format %.1f [um $limit]] um"
        break
      }
    }
  }
  set faults [expr {[llength $missing] + [llength $loose] ? ": [lrange [concat $missing $loose] 0 3]" : ""}]
  if {$used_members > 0} {
    incr used_groups
    check [expr {[llength $missing] == 0 && [llength $loose] == 0}] \
      "spare group $name with $used_members of [llength $members] cells used, the rest tied, all fixed$faults"
  } else {
    check [expr {[llength $missing] == 0 && [llength $loose] == 0}] "spare group $name whole, tied and fixed$faults"
    if {[llength $missing] == 0} {
      lappend whole [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $name]
    }
  }
}
set whole_count "[llength $whole] whole spare groups, $flopless_groups of them without flops, $spare_cells spare cells"
if {$used_given} {
  append whole_count ", [dict size $used_spares] used in $used_groups groups"
}
check [expr {[llength $whole] > 0}] $whole_count

# Every listed spare must be a spare cell of its master in a group, and in use.
if {$used_given} {
  dict for {name master_name} $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend used_faults "$name not in the design"
    } elseif {![regexp "^[string map {* \\*} $spare(prefix)]\\d+_" $name]} {
      lappend used_faults "$name is no spare cell"
    } elseif {[[$inst getMaster] getName] ne $master_name} {
      lappend used_faults "$name is [[$inst getMaster] getName], listed as $master_name"
    }
  }
  check [expr {[llength $used_faults] == 0}] \
    "[dict size $used_spares] used spares of $::env(SPARES_USED) in their groups and in use[expr {[llength $used_faults] ? ": [lrange $used_faults 0 7]" : ""}]"
}

set farthest {0 ""}
set logic_cells 0
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([string match $spare(prefix)* [$inst getName]] && ![dict exists $used_spares [$inst getName]])
      || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach group $whole {
    set distance [expr {hypot([lindex $group 0] - $x, [lindex $group 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set nearest 1e18
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest [$inst getName]]
  }
  if {[um $nearest] > $spare(distance)} {
    incr beyond
  }
}
set farthest_um [um [lindex $farthest 0]]

# The distance is the plan's target for a level as placed. An ECO uses
# spares and moves no cell, so on its database the distance is stated with
# the cells beyond the target, and is not judged.
if {$used_given} {
  puts [format "floorplan check: figure  %d logic cells, used spares included, within %.1f um of a whole spare group,\
    %d beyond the plan's %g for the placed level, not judged after an ECO (farthest %s)" \
    $logic_cells $farthest_um $beyond $spare(distance) [lindex $farthest 1]]
} else {
  check [expr {$logic_cells > 0 && $farthest_um <= $spare(distance)}] \
    [format "%d logic cells within %.1f um of a whole spare group, target %g (farthest %s)" \
      $logic_cells $farthest_um $spare(distance) [lindex $farthest 1]]
}

puts "floorplan check: $checks checks, $failures failed on $def"
if {$failures > 0} {
  exit 1
}
