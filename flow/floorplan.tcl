# Floorplan: outline, rows, tracks, macros, keep-outs, taps and pins

source flow/common.tcl
source scripts/pin_order.tcl

read_libraries ss
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $build_dir/1_synth.sdc

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $floorplan(site)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set margin [dbu $floorplan(core_margin)]

# Partitions and SRAMs go on this grid, so that SRAM pins meet the M4 tracks
# (48 nm), their lower edges meet the rows (270 nm) and sites (54 nm), and
# the partitions' M5 pins meet the top's M5 tracks.
set grid_x [dbu 0.432]
set grid_y [dbu 2.16]
set grid_pin [dbu 0.048]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] $orient]
}

# Band along a macro's pin edge that global placement leaves free, so that
# the hold buffers on the SRAM inputs find room there later. The blockage is
# soft, since taps stand in it and later steps may fill it.
proc reserve_pin_band {inst} {
  global floorplan
  set box [$inst getBBox]
  set halo [dbu $floorplan(macro_halo)]
  set band [dbu $floorplan(pin_band)]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $halo - $band}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $halo + $band}]
  }
  create_blockage -region [list [microns $x1] [microns [$box yMin]] \
    [microns $x2] [microns [$box yMax]]] -soft
}

# outline
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]

if {$level eq "osp_chan"} {
  set core_area [expr {$cell_area / $floorplan(utilization)}]
  set core_width [dbu [expr {sqrt($core_area / $floorplan(aspect))}]]
  set core_height [dbu [expr {sqrt($core_area * $floorplan(aspect))}]]
  set die_width [snap_up [expr {$core_width + 2 * $margin}] $grid_x]
  set die_height [snap_up [expr {$core_height + 2 * $margin}] $row_height]
} else {
  set partition_master [$db findMaster $floorplan(partition_master)]
  set partition_width [$partition_master getWidth]
  set partition_height [$partition_master getHeight]
  set channel [dbu $floorplan(channel)]
  set south_channel [dbu $floorplan(south_channel)]
  set die_width [expr {5 * $channel + 4 * $partition_width}]
  set die_height [snap_up [expr {$south_channel + $partition_height \
    + [dbu $floorplan(strip)]}] $row_height]
}
if {[llength $floorplan(die)] == 2} {
  set die_width [dbu [lindex $floorplan(die) 0]]
  set die_height [dbu [lindex $floorplan(die) 1]]
}
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $floorplan(routing_layers) -clock $floorplan(routing_layers)

set core [$block getCoreArea]
set core_west [$core xMin]
set core_east [$core xMax]
set core_north [$core yMax]

# macros
set srams {}
if {$level eq "osp_chan"} {
  set banks [instances_of $floorplan(staging_master)]
  if {[llength $banks] != [llength $floorplan(staging_places)]} {
    error "floorplan: [llength $banks] staging banks, [llength $floorplan(staging_places)] places"
  }
  set bank_master [$db findMaster $floorplan(staging_master)]
  set bank_width [$bank_master getWidth]
  set bank_height [$bank_master getHeight]
  set column_bottom [snap_up [dbu $floorplan(staging_bottom)] $grid_y]
  set column_top $column_bottom
  foreach bank $banks spot $floorplan(staging_places) {
    lassign $spot side row orient
    if {$side eq "west"} {
      set x $core_west
    } else {
      set x [snap_down [expr {$core_east - $bank_width}] $grid_x]
    }
    set y [snap_up [expr {$column_bottom + $row * ($bank_height \
      + [dbu $floorplan(staging_gap)])}] $grid_pin]
    place_fixed $bank $x $y $orient
    set column_top [expr {max($column_top, $y + $bank_height)}]
    lappend srams $bank
  }

  set records [instances_of $floorplan(record_master)]
  if {[llength $records] != 1} {
    error "floorplan: [llength $records] record SRAMs, one expected"
  }
  set record [lindex $records 0]
  lassign $floorplan(record_place) side orient
  set record_width [[$record getMaster] getWidth]
  if {$side eq "west"} {
    set x $core_west
  } else {
    set x [snap_down [expr {$core_east - $record_width}] $grid_x]
  }
  set y [snap_up [expr {$column_top + [dbu $floorplan(record_gap)]}] $grid_y]
  place_fixed $record $x $y $orient
  lappend srams $record
} else {
  set partitions {}
  foreach inst [instances_of $floorplan(partition_master)] {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "floorplan: partition [$inst getName] has no index"
    }
    lappend partitions [list $index $inst]
  }
  if {[llength $partitions] != 4} {
    error "floorplan: [llength $partitions] partitions, four expected"
  }
  foreach pair [lsort -integer -index 0 $partitions] {
    lassign $pair index inst
    set x [expr {$channel + $index * ($partition_width + $channel)}]
    if {$x % $grid_x != 0 || $south_channel % $grid_y != 0} {
      error "floorplan: partition $index is off the placement grid"
    }
    place_fixed $inst $x $south_channel R0
    set partition_at($index) $inst
  }

  foreach role {gather scoreboard} {
    set found [instances_of $floorplan(${role}_master)]
    if {[llength $found] != 1} {
      error "floorplan: [llength $found] $role SRAMs, one expected"
    }
    set sram [lindex $found 0]
    lassign $floorplan(${role}_place) side orient
    set master [$sram getMaster]
    if {$side eq "west"} {
      set x $core_west
    } else {
      set x [snap_down [expr {$core_east - [$master getWidth]}] $grid_x]
    }
    set y [snap_down [expr {$core_north - [$master getHeight]}] $grid_y]
    place_fixed $sram $x $y $orient
    lappend srams $sram
  }
}

# keep-outs and taps
set halo $floorplan(macro_halo)
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $lib_tap_cell -endcap_master $lib_tap_cell \
  -halo_width_x $halo -halo_width_y $halo
foreach sram $srams {
  reserve_pin_band $sram
}

# pins
set pin_layer [[$db getTech] findLayer $pins(layer)]
# Pins sit on the layer's routing tracks, which make_tracks sets apart from
# the LEF's own offset.
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternX 0] track_offset track_count track_pitch
lassign $pins(size) pin_width pin_length
set die_box [$block getDieArea]

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set missing [pin_order_unplaced $level $ports]
if {[llength $missing] > 0} {
  error "floorplan: ports on no edge of the pin order: $missing"
}

proc place_at {port x edge} {
  global pin_length pins die_box
  if {$edge eq "south"} {
    set y [expr {[dbu $pin_length] / 2}]
  } else {
    set y [expr {[$die_box yMax] - [dbu $pin_length] / 2}]
  }
  place_pin -pin_name $port -layer $pins(layer) \
    -location [list [microns $x] [microns $y]] -pin_size $pins(size)
}

# Spreads ports evenly over the tracks from x1 to x2, in order
proc spread_pins {ports x1 x2 edge} {
  global track_pitch track_offset
  set first [expr {($x1 - $track_offset + $track_pitch - 1) / $track_pitch}]
  set last [expr {($x2 - $track_offset) / $track_pitch}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  if {$count > 1 && $step < 2} {
    error "floorplan: $count pins do not fit between [microns $x1] and [microns $x2] um"
  }
  set start [expr {$first + ($last - $first - $step * ($count - 1)) / 2}]
  set index 0
  foreach port $ports {
    place_at $port [expr {$track_offset + ($start + $index * $step) * $track_pitch}] $edge
    incr index
  }
}

proc group_bits {groups} {
  set bits {}
  foreach group $groups {
    lappend bits {*}[lindex $group 1]
  }
  return $bits
}

set north [pin_order $level north $ports]
set south [pin_order $level south $ports]
set north_margin [dbu $pins(north_margin)]
spread_pins [group_bits $north] $north_margin [expr {$die_width - $north_margin}] north

if {$level eq "osp_chan"} {
  set south_margin [dbu $pins(south_margin)]
  spread_pins [group_bits $south] $south_margin [expr {$die_width - $south_margin}] south
} else {
  # Each channel's pins lie straight below the partition's own, and the
  # other groups share the room between them.
  set gap [dbu $pins(south_gap)]
  set spans {}
  foreach group $south {
    lassign $group name bits
    if {![regexp {^ch(\d)$} $name -> index]} {
      continue
    }
    set origin [$partition_at($index) getLocation]
    set xs {}
    foreach bit $bits {
      set inner [string map [list ch$index ch] $bit]
      set mterm [$partition_master findMTerm $inner]
      if {$mterm eq "NULL"} {
        error "floorplan: osp_chan has no pin $inner"
      }
      set box [[lindex [$mterm getMPins] 0] getBBox]
      set x [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2}]
      place_at $bit $x south
      lappend xs $x
    }
    dict set spans $name [list [lindex $xs 0] [lindex $xs end]]
  }
  set west [expr {$core_west + $gap}]
  set east [expr {$die_width - $core_west - $gap}]
  foreach {name low high} [list \
      desc $west [expr {[lindex [dict get $spans ch0] 0] - $gap}] \
      din [expr {[lindex [dict get $spans ch1] 1] + $gap}] [expr {[lindex [dict get $spans ch2] 0] - $gap}] \
      rel [expr {[lindex [dict get $spans ch3] 1] + $gap}] $east] {
    foreach group $south {
      if {[lindex $group 0] eq $name} {
        spread_pins [lindex $group 1] $low $high south
      }
    }
  }
}

puts [format "floorplan: die %.3f x %.3f um, cells and macros %.1f um2" \
  [microns $die_width] [microns $die_height] $cell_area]
report_design_area
save_stage 2_floorplan
