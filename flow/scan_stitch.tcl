# Scan stitch by location, after global placement

source flow/common.tcl
open_stage 5_global_place

set block [ord::get_db_block]

# Root clock port of a clock net, through clock gates and buffers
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
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan stitch: clock net [$net getName] is driven by $master"
    }
  }
  error "scan stitch: no root for clock net [$net getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

source flow/spare_cells.tcl

# Flops by root clock, as units that stay together. A synchronizer's first
# stage is always followed by its own second stage, so that no chain ends on
# it and its output reaches no other flop, which the crossing check forbids.
set domains {}
set first_stages 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match $spare(prefix)* $name]} {
    incr spare_flops
    continue
  }
  if {[regexp {(^|\.)stage2($|[^A-Za-z0-9_])} $name]} {
    continue
  }
  set unit [list $inst]
  if {[regexp {(^|\.)stage1($|[^A-Za-z0-9_])} $name]} {
    regsub {((^|\.)stage)1($|[^A-Za-z0-9_])} $name {\12\3} partner_name
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL"} {
      error "scan stitch: $name has no second stage $partner_name"
    }
    lappend unit $partner
    incr first_stages
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  foreach member $unit {
    set member_root [clock_root [[$member findITerm CLK] getNet]]
    if {$member_root ne $root} {
      error "scan stitch: [$member getName] is on $member_root, not $root"
    }
  }
  dict lappend domains $root [list {*}[center $inst] $unit]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [regexp {(^|\.)stage2($|[^A-Za-z0-9_])} [$inst getName]]} {
    set partner_name [regsub {((^|\.)stage)2($|[^A-Za-z0-9_])} [$inst getName] {\11\3}]
    if {[$block findInst $partner_name] eq "NULL"} {
      error "scan stitch: [$inst getName] has no first stage"
    }
  }
}

# Splits units into stripes of even flop count, west to east. Each stripe is
# walked down its west half and up its east half, so that a chain starts and
# ends near the scan pins on the north edge.
proc order_chains {units count} {
  set units [lsort -integer -index 0 $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set stripe {}
  set filled 0
  set index 0
  foreach unit $units {
    lappend stripe $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < $count - 1 && $filled >= ($index + 1) * double($total) / $count} {
      lappend chains $stripe
      set stripe {}
      incr index
    }
  }
  lappend chains $stripe
  while {[llength $chains] < $count} {
    lappend chains {}
  }

  set ordered {}
  foreach stripe $chains {
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
    set flops {}
    foreach unit [concat $west $east] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend ordered $flops
  }
  return $ordered
}

# Removes a net that drives nothing, with the buffers and ties behind it
proc remove_dead {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  if {$driver ne ""} {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitch
set report [open $build_dir/6_scan_stitch.chains w]
set stitched 0
set chain_count 0
foreach chain_setting $scan(chains) {
  set root [lindex $chain_setting 0]
  set bits [lrange $chain_setting 1 end]
  if {![dict exists $domains $root]} {
    error "scan stitch: no flop on $root"
  }
  set chains [order_chains [dict get $domains $root] [llength $bits]]
  dict unset domains $root
  foreach bit $bits flops $chains {
    if {[llength $flops] == 0} {
      error "scan stitch: chain $bit on $root has no flop"
    }
    set scan_in [find_port "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    set scan_out [find_port "scan_out\[$bit\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_dead $old
    }
    $scan_out connect $net
    if {[$block findNet [$scan_out getName]] eq "NULL"} {
      $net rename [$scan_out getName]
    }

    set length [llength $flops]
    set inverted [expr {$length % 2 ? "inverted" : "true"}]
    puts $report "chain $bit clock $root length $length $inverted"
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
    incr stitched $length
    incr chain_count
  }
}
close $report
if {[dict size $domains] > 0} {
  error "scan stitch: flops on clocks without a chain: [dict keys $domains]"
}

puts "scan stitch: $stitched flops in $chain_count chains, $first_stages synchronizer pairs, $spare_flops spare flops left out"
report_stage 6_scan_stitch
save_stage 6_scan_stitch
