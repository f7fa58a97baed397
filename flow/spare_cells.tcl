# Spare cell groups for metal-only ECOs, sourced by the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# rows by height, and the obstacles a group must stay off
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free x spans of a stack of rows starting at y, at least width wide
proc free_spans {y rows width} {
  set spans {{-1e18 1e18}}
  for {set index 0} {$index < $rows} {incr index} {
    set row_y [expr {$y + $index * $::row_height}]
    if {![dict exists $::row_spans $row_y]} {
      return {}
    }
    set next {}
    foreach span $spans {
      foreach row_span [dict get $::row_spans $row_y] {
        set x1 [expr {max([lindex $span 0], [lindex $row_span 0])}]
        set x2 [expr {min([lindex $span 1], [lindex $row_span 1])}]
        if {$x1 < $x2} {
          lappend next [list $x1 $x2]
        }
      }
    }
    set spans $next
  }
  set top [expr {$y + $rows * $::row_height}]
  foreach obstacle $::nearby {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$oy1 >= $top || $oy2 <= $y} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span x1 x2
      if {$ox2 <= $x1 || $ox1 >= $x2} {
        lappend next $span
        continue
      }
      if {$ox1 > $x1} {
        lappend next [list $x1 $ox1]
      }
      if {$ox2 < $x2} {
        lappend next [list $ox2 $x2]
      }
    }
    set spans $next
  }
  set wide {}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] >= $width} {
      lappend wide $span
    }
  }
  return $wide
}

# Lower-left corner of the free place nearest a grid point, within reach
proc group_place {x y width rows reach} {
  set height [expr {$rows * $::row_height}]
  set margin [expr {$reach + $width + $height}]
  set ::nearby {}
  foreach obstacle $::obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$ox2 > $x - $margin && $ox1 < $x + $margin && $oy2 > $y - $margin && $oy1 < $y + $margin} {
      lappend ::nearby $obstacle
    }
  }
  set best ""
  foreach row_y [lsort -integer [dict keys $::row_spans]] {
    set dy [expr {abs($row_y + $height / 2.0 - $y)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    foreach span [free_spans $row_y $rows $width] {
      lassign $span x1 x2
      set origin [$::core xMin]
      set x1 [expr {$origin + (($x1 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      set x2 [expr {$origin + (($x2 - $origin) / $::site_width) * $::site_width - $width}]
      if {$x2 < $x1} {
        continue
      }
      set wanted [expr {$origin + round(($x - $width / 2.0 - $origin) / $::site_width) * $::site_width}]
      set left [expr {min(max($wanted, $x1), $x2)}]
      set dx [expr {abs($left + $width / 2.0 - $x)}]
      set cost [expr {hypot($dx, $dy)}]
      if {$dx <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $left $row_y]
      }
    }
  }
  return $best
}

# group contents, split over its rows by width
set members {}
foreach entry $spare(group) {
  lassign $entry master_name count
  for {set n 0} {$n < $count} {incr n} {
    lappend members [list $master_name $n]
  }
}
lappend members [list $spare(tie_low) 0] [list $spare(tie_high) 0]
set width_of {}
foreach member $members {
  set master [$db findMaster [lindex $member 0]]
  if {$master eq "NULL"} {
    error "spare cells: no master [lindex $member 0]"
  }
  dict set width_of [lindex $member 0] [$master getWidth]
}
set row_members [lrepeat $spare(group_rows) {}]
set row_widths [lrepeat $spare(group_rows) 0]
foreach member [lsort -decreasing -command {apply {{a b} {
    expr {[dict get $::width_of [lindex $a 0]] - [dict get $::width_of [lindex $b 0]]}}}} $members] {
  set narrowest 0
  for {set index 1} {$index < $spare(group_rows)} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $narrowest]} {
      set narrowest $index
    }
  }
  lset row_members $narrowest [concat [lindex $row_members $narrowest] [list $member]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [dict get $width_of [lindex $member 0]]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Registers by clock port, for the domain of each group's flops
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root in $spare(clocks)} {
      lappend registers [list {*}[center $inst] $root]
    }
  }
}

proc group_domains {x y} {
  set counts {}
  set nearest ""
  foreach register $::registers {
    lassign $register register_x register_y root
    set distance [expr {hypot($register_x - $x, $register_y - $y)}]
    if {$distance <= [dbu $::spare(distance)]} {
      dict incr counts $root
    }
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $root]
    }
  }
  # A group with no register of the level within the distance gets no flops:
  # a new register belongs beside the logic that it serves, and a flop there
  # would be the farthest sink of the clock tree.
  if {[dict size $counts] == 0} {
    return {}
  }
  return [lmap {root count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {set root}]
}

set clock_nets {}
foreach clock $spare(clocks) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spare cells: no net on clock port $clock"
  }
  dict set clock_nets $clock [$bterm getNet]
}

# groups
lassign $spare(origin) origin_x origin_y
lassign $spare(pitch) pitch_x pitch_y
set report [open $build_dir/6_scan_stitch.spares w]
set group_count 0
set cell_count 0
set flop_count 0
set dropped 0
for {set row 0} {[dbu [expr {$origin_y + $row * $pitch_y}]] < [$core yMax]} {incr row} {
  for {set column 0} {[dbu [expr {$origin_x + $column * $pitch_x}]] < [$core xMax]} {incr column} {
    set x [dbu [expr {$origin_x + $column * $pitch_x}]]
    set y [dbu [expr {$origin_y + $row * $pitch_y}]]
    set spot [group_place $x $y $group_width $spare(group_rows) [dbu $spare(reach)]]
    if {$spot eq ""} {
      incr dropped
      continue
    }
    lassign $spot moved left bottom
    set name [format "%s%02d" $spare(prefix) $group_count]
    set center_x [expr {$left + $group_width / 2}]
    set center_y [expr {$bottom + $spare(group_rows) * $row_height / 2}]
    set domains [group_domains $center_x $center_y]

    set ties {}
    foreach kind {low high} {
      set tie [odb::dbInst_create $block [$db findMaster $spare(tie_$kind)] ${name}_tie_$kind]
      set net [odb::dbNet_create $block ${name}_$kind]
      [$tie getFirstOutput] connect $net
      dict set ties $kind $net
    }

    set flops 0
    set flop_lines {}
    for {set index 0} {$index < $spare(group_rows)} {incr index} {
      set row_y [expr {$bottom + $index * $row_height}]
      set cell_x $left
      foreach member [lindex $row_members $index] {
        lassign $member master_name n
        set master [$db findMaster $master_name]
        if {[string match $spare(flop) $master_name] && [llength $domains] == 0} {
          set cell_x [expr {$cell_x + [$master getWidth]}]
          continue
        }
        if {$master_name in [list $spare(tie_low) $spare(tie_high)]} {
          set inst [$block findInst ${name}_tie_[expr {$master_name eq $spare(tie_low) ? "low" : "high"}]]
        } else {
          set kind [string tolower [regsub {_ASAP7_.*} $master_name {}]]
          set inst [odb::dbInst_create $block $master ${name}_${kind}_$n]
          set tie [dict get $ties [expr {$master_name in $spare(tied_high) ? "high" : "low"}]]
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
              continue
            }
            if {[string match $spare(flop) $master_name] && [$mterm getName] eq "CLK"} {
              set domain [lindex $domains [expr {$flops % [llength $domains]}]]
              [$inst findITerm CLK] connect [dict get $clock_nets $domain]
              lappend flop_lines "  [$inst getName] $domain"
              incr flops
            } else {
              [$inst findITerm [$mterm getName]] connect $tie
            }
          }
        }
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        # The tree builder must reconnect the flops' clock pins.
        if {![string match $spare(flop) $master_name]} {
          $inst setDoNotTouch 1
        }
        set cell_x [expr {$cell_x + [$master getWidth]}]
        incr cell_count
      }
    }
    # Nets take dont_touch only once every pin is on them.
    dict for {kind net} $ties {
      $net setDoNotTouch 1
    }
    lappend obstacles [list $left $bottom [expr {$left + $group_width}] \
      [expr {$bottom + $spare(group_rows) * $row_height}]]
    puts $report [format "group %s at %.3f %.3f, %.2f um from its grid point, flops on %s" \
      $name [microns $center_x] [microns $center_y] [microns $moved] \
      [expr {[llength $domains] ? [join $domains {, }] : "none, no register within reach"}]]
    puts $report [join $flop_lines "\n"]
    incr flop_count $flops
    incr group_count
  }
}
close $report
if {$group_count == 0} {
  error "spare cells: no group found room"
}
global_connect
puts [format "spare cells: %d groups of up to %d cells, %d cells of which %d flops, %d grid points without room" \
  $group_count [llength $members] $cell_count $flop_count $dropped]
