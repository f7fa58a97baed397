# Decap cells on the free sites of the routed level, nearest the clock-edge
# current first, with their report

set block [ord::get_db_block]
set decap_report $build_dir/decap.rpt
file delete $decap_report

# Capacitance and leakage of each cell at each corner
set table [open $final(decap_table)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cell"} {
    set columns $fields
    continue
  }
  foreach column $columns value $fields {
    set field($column) $value
  }
  set decap_cap($field(cell),$field(corner)) $field(cap_ff)
  set decap_leakage($field(cell),$field(corner)) $field(leakage_nw)
}
close $table

# Cells, widest first, with their width in sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pieces {}
foreach name $final(decap_cells) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![info exists decap_cap($name,tt)]} {
    error "decap: $name has no LEF or no line in $final(decap_table)"
  }
  lappend pieces [list $name [expr {[$master getWidth] / $site_width}] $master]
}
set pieces [lsort -integer -decreasing -index 1 $pieces]

# Occupied spans of every row height: placed cells, spares and macros
# included, and hard blockages
set occupied [dict create]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box yMin] [$box yMax]]
}
set row_spans [lsort -unique $row_spans]
proc rows_across {y1 y2} {
  set found {}
  foreach span $::row_spans {
    lassign $span low high
    if {$low < $y2 && $high > $y1} {
      lappend found $span
    }
  }
  return $found
}
set row_height [expr {[lindex $row_spans 0 1] - [lindex $row_spans 0 0]}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box dy] <= $row_height} {
    dict lappend occupied [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  } else {
    foreach span [rows_across [$box yMin] [$box yMax]] {
      dict lappend occupied $span [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach span [rows_across [$box yMin] [$box yMax]] {
    dict lappend occupied $span [list [$box xMin] [$box xMax]]
  }
}

# Free runs of sites, each packed with the widest cells that fit. A piece is
# {x y orient master_name master sites}.
set free_sites 0
set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set span [list [$box yMin] [$box yMax]]
  set taken {}
  if {[dict exists $occupied $span]} {
    set taken [lsort -integer -index 0 [dict get $occupied $span]]
  }
  set cursor [$box xMin]
  lappend taken [list [$box xMax] [$box xMax]]
  foreach interval $taken {
    lassign $interval x1 x2
    set start [expr {[$box xMin] + (($cursor - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set end [expr {min($x1, [$box xMax])}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites > 0} {
      incr free_sites $sites
      set x $start
      foreach piece $pieces {
        lassign $piece name width master
        while {$sites >= $width} {
          lappend candidates [list $x [$box yMin] [$row getOrient] $name $master $width]
          incr x [expr {$width * $site_width}]
          incr sites -$width
        }
      }
    }
    set cursor [expr {max($cursor, $x2)}]
  }
}
set site_area [expr {[microns $site_width] * [microns $row_height]}]

# Where the edge current is drawn: the drivers of register clock pins (leaf
# buffers and clock gates) and the signal pins of the SRAMs
set leaf_drivers [dict create]
set register_bins [dict create]
set bin [dbu $final(decap_bin)]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  dict incr register_bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [[$iterm getInst] getName] 1
    }
  }
}
set reach [dbu $final(decap_reach)]
set hot_spots {}
foreach name [dict keys $leaf_drivers] {
  set box [[$block findInst $name] getBBox]
  lappend hot_spots [list clock [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $final(decap_macros)} {
    continue
  }
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$pin_box eq ""} {
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pin_box x1 y1 x2 y2
      set pin_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  if {$pin_box ne ""} {
    lassign $pin_box x1 y1 x2 y2
    lappend hot_spots [list sram [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
}

# Hot spots by bin, so that each piece looks only at its neighbours
set spot_bins [dict create]
foreach spot $hot_spots {
  lassign $spot kind x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend spot_bins [list $i $j] $spot
    }
  }
}

# Rank: beside a clock leaf or an SRAM interface first, then by the register
# count of the bin
set ranked {}
foreach piece $candidates {
  lassign $piece x y orient name master width
  set center_x [expr {$x + $width * $site_width / 2}]
  set center_y [expr {$y + $row_height / 2}]
  set key [list [expr {$center_x / $bin}] [expr {$center_y / $bin}]]
  set where other
  if {[dict exists $spot_bins $key]} {
    foreach spot [dict get $spot_bins $key] {
      lassign $spot kind x1 y1 x2 y2
      if {$center_x >= $x1 && $center_x <= $x2 && $center_y >= $y1 && $center_y <= $y2} {
        set where $kind
        break
      }
    }
  }
  set registers [expr {[dict exists $register_bins $key] ? [dict get $register_bins $key] : 0}]
  set order [expr {$where eq "other" ? 1 : 0}]
  lappend ranked [list $order $registers $piece $where]
}
set ranked [lsort -integer -decreasing -index 1 $ranked]
set ranked [lsort -integer -increasing -index 0 $ranked]

# Place until the need is met or the free sites run out
set need_ff [expr {$final(decap_need_pf) * 1000.0}]
set placed_ff 0.0
set count 0
set decap_sites 0
set by_place [dict create clock 0 sram 0 other 0]
foreach corner {ss tt ff} {
  set total_cap($corner) 0.0
  set total_leakage($corner) 0.0
}
foreach entry $ranked {
  if {$placed_ff >= $need_ff} {
    break
  }
  lassign $entry order registers piece where
  lassign $piece x y orient name master width
  set inst [odb::dbInst_create $block $master decap_$count]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
  dict incr by_place $where
  incr decap_sites $width
  dict incr used_sites $name $width
  dict incr used_count $name
  set placed_ff [expr {$placed_ff + $decap_cap($name,tt)}]
  foreach corner {ss tt ff} {
    set total_cap($corner) [expr {$total_cap($corner) + $decap_cap($name,$corner)}]
    set total_leakage($corner) [expr {$total_leakage($corner) + $decap_leakage($name,$corner)}]
  }
}
global_connect

# Report
set free_area [expr {$free_sites * $site_area}]
set decap_summary [format "decap: %d cells, %.1f pF at TT against a need of %.1f pF (%.0f%%), %.1f um2" \
  $count [expr {$total_cap(tt) / 1000}] $final(decap_need_pf) [expr {100 * $total_cap(tt) / $need_ff}] \
  [expr {$decap_sites * $site_area}]]
set out [open $decap_report w]
puts $out "decap of $level: $count cells on [llength $hot_spots] hot spots and the densest register bins"
puts $out [format "  need %.1f pF, placed %.1f pF at TT (%.0f%% of the need)" \
  $final(decap_need_pf) [expr {$total_cap(tt) / 1000}] [expr {100 * $total_cap(tt) / $need_ff}]]
puts $out [format "  free sites before decap %.1f um2, decap %.1f um2" $free_area [expr {$decap_sites * $site_area}]]
puts $out [format "  beside clock leaves %d, at SRAM interfaces %d, elsewhere %d" \
  [dict get $by_place clock] [dict get $by_place sram] [dict get $by_place other]]
foreach corner {ss tt ff} {
  puts $out [format "  %s  capacitance %7.2f pF  leakage %8.3f nW" $corner \
    [expr {$total_cap($corner) / 1000}] $total_leakage($corner)]
}
puts $out "  cell                     count   area um2"
foreach piece $pieces {
  set name [lindex $piece 0]
  if {$count && [dict exists $used_count $name]} {
    puts $out [format "  %-24s %5d %10.2f" $name [dict get $used_count $name] \
      [expr {[dict get $used_sites $name] * $site_area}]]
  }
}
close $out
set file [open $decap_report]
puts [read $file]
close $file
