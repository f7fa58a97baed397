# Release 1.3 on the routed 1.2 top, netlist part: the load pending flags
# and the revision of CHn_STATUS, wired from spare cells only. No cell is
# added, removed or moved. The nets whose pins change lose their wires here;
# eco/route_touched.tcl lays them again and holds every other wire.

source flow/common.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
read_db $::env(ECO_START)

set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# The only instance whose name starts with a register's RTL name
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $name [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match register $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# A net of the 1.2 netlist by name, with the master of its driver checked,
# so that the change cannot land on another base
proc base_net {name master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
      if {![string match $master [$driver getName]]} {
        error "eco: net $name is driven by [$driver getName], not $master"
      }
      return $net
    }
  }
  error "eco: net $name has no driver"
}

# Nets whose pins change; every one is routed again
set touched {}
set new_nets {}

proc net_of {name} {
  if {[dict exists $::nets $name]} {
    return [dict get $::nets $name]
  }
  set net [odb::dbNet_create $::block eco_$name]
  if {$net eq "NULL"} {
    error "eco: net eco_$name exists"
  }
  dict set ::nets $name $net
  lappend ::new_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Signals of the 1.2 top that the change reads, in the names used below
set nets {}
for {set n 0} {$n < 4} {incr n} {
  dict set nets newest_n$n [pin_net [register "u_config.newest_pending\[$n\]"] QN]
  dict set nets offer_n$n [pin_net [register "u_config.offer_valid\[$n\]"] QN]
  dict set nets pending_next$n [pin_net [register "u_apb.config_pending\[$n\]"] D]
}
set request_flop [register "u_apb.snapshot_request_q"]
dict set nets snapshot_request_n [pin_net $request_flop QN]
dict set nets snapshot_request_next [pin_net $request_flop D]
dict set nets request_n [pin_net [register "u_apb.cfg_request_q"] QN]
dict set nets reload_sync_n [pin_net [register "u_apb.u_cfg_reload_sync.stage2"] QN]

# The snapshot's capture term, ahead of the buffer that takes it to the
# holding registers' clock gate
set capture [base_net _06667_ NOR2x1_ASAP7_75t_R]
set capture_buffer [[[pin_net [register "u_status.u_holding_gate.u_icg"] ENA] getFirstOutput] getInst]
if {[pin_net $capture_buffer A] ne $capture} {
  error "eco: _06667_ is not the snapshot's capture term"
}
dict set nets capture $capture

# Gates of the 1.2 netlist, found by their function in its synthesis
foreach {name net master} {
  snapshot_acknowledge _16170_ INVx1_ASAP7_75t_R
  acknowledge          _14591_ INVx1_ASAP7_75t_R
  loaded               _14593_ INVx1_ASAP7_75t_R
  request              _14592_ INVx1_ASAP7_75t_R
  pending_any          _09768_ OR4x1_ASAP7_75t_R
  copy                 _06665_ NOR2x1_ASAP7_75t_R
  psel_n               _06714_ INVx1_ASAP7_75t_R
  status_region_n      _06740_ OR4x2_ASAP7_75t_R
  paddr2               net3992 BUFx2_ASAP7_75t_R
  paddr2_n             net886  BUFx2_ASAP7_75t_R
  paddr3               net7291 BUFx2_ASAP7_75t_R
  paddr3_n             _06715_ INVx1_ASAP7_75t_R
  read27_zero          _07142_ AND5x1_ASAP7_75t_R
  read28_zero          _07148_ AND4x1_ASAP7_75t_R
} {
  dict set nets $name [base_net $net $master]
}
if {[dict get $nets snapshot_request_next] ne [base_net _16171_ NOR2x1_ASAP7_75t_L]} {
  error "eco: the snapshot request's next state is not _16171_"
}

# The request start gate: AND4 of pending_any and the three idle terms of
# the request handshake, which its inputs B to D now take in pairs with the
# two of the snapshot handshake.
set start_gate [find_inst _21481_]
if {[[$start_gate getMaster] getName] ne "AND4x1_ASAP7_75t_L"
    || [pin_net $start_gate A] ne [dict get $nets pending_any]
    || [pin_net $start_gate B] ne [dict get $nets request_n]
    || [pin_net $start_gate C] ne [pin_net [register "u_apb.cfg_loaded"] QN]} {
  error "eco: _21481_ is not the request start gate"
}
set read27_gate [find_inst _18882_]
set read28_gate [find_inst _18888_]
foreach gate [list $read27_gate $read28_gate] bit {27 28} {
  set flop [register "u_apb.apb_prdata\[$bit\]"]
  if {[pin_net $flop D] ne [pin_net $gate Y]} {
    error "eco: [$gate getName] does not drive prdata $bit"
  }
}

# Change list, from the patched RTL's synthesis (runs/r13_release_1_3.rst).
# Each spare cell takes its function by its inputs, and low and high are
# its group's own tie nets: an AOI21 with B low is a NAND2, an XOR2 or a
# NOR2 with one input tied is an inverter. Channel N's two flags stand in
# the group beside its configuration registers. Long nets get a spare
# buffer, since a x1 gate meets the slew limit over about 100 um only.
set channel_group {0 spare17 1 spare16 2 spare18 3 spare19}

# The flag multiplexers of channels 1 and 3 use the OAI22 of the groups
# beyond, so that the OAI22 of their own groups can select the read data.
set copy_group {0 spare17 1 spare15 2 spare18 3 spare20}
set copy_side {0 west 1 west 2 east 3 east}

set cells {}
foreach {n group} $channel_group {
  set mux [dict get $copy_group $n]
  set side [dict get $copy_side $n]
  # clk side: the snapshot's flag, loaded through the flop's own scan
  # multiplexer when the snapshot captures and held through D otherwise
  lappend cells ${group}_nand2x1_0 [list A newest_n$n B offer_n$n Y pending$n]
  lappend cells ${group}_sdfhx1_0 [list SE capture_wide SI pending$n D held$n QN snapshot_n$n]
  lappend cells ${group}_invx1_0 [list A snapshot_n$n Y held$n]
  # pclk side: the flag, set while a load waits or a reload is asked, and
  # cleared only by a snapshot copy
  lappend cells ${mux}_oai22x1_0 [list A1 copy_n_$side A2 snapshot_n$n B1 copy_$side B2 flag_n$n Y copied$n]
  if {$mux eq $group} {
    lappend cells ${group}_invx1_1 [list A copied$n Y copied_n$n]
  } else {
    lappend cells ${mux}_invx1_0 [list A copied$n Y copied_n$n]
  }
  lappend cells ${group}_nor2x1_0 [list A pending_next$n B reload_sync_$side Y set_n$n]
  lappend cells ${group}_nand2x1_1 [list A set_n$n B copied_n$n Y flag_next$n]
  lappend cells ${group}_sdfhx1_1 [list D flag_next$n QN flag_n$n]
}
lappend cells \
  spare18_bufx4_0   {A capture Y capture_wide} \
  spare17_bufx4_0   {A copy Y copy_west} \
  spare19_bufx4_0   {A copy_west Y copy_east} \
  spare16_xor2x2_0  {A copy_west B high Y copy_n_west} \
  spare19_xor2x2_0  {A copy_east B high Y copy_n_east} \
  spare16_nor2x1_1  {A reload_sync_n B low Y reload_sync} \
  spare16_bufx4_0   {A reload_sync Y reload_sync_west} \
  spare18_bufx2_0   {A reload_sync_west Y reload_sync_east}

# A request starts only while no snapshot is in flight: the request start
# gate's inputs take the idle terms in pairs.
lappend cells \
  spare18_nor2x1_1  {A loaded B request Y config_idle_terms} \
  spare17_nor2x1_1  {A snapshot_acknowledge B acknowledge Y acknowledges_low}

# No snapshot starts while a request waits or is in flight.
lappend cells \
  spare17_xor2x2_0  {A pending_any B high Y pending_none} \
  spare18_aoi21x1_0 {A1 pending_none A2 config_idle_terms B low Y config_busy} \
  spare16_invx1_1   {A snapshot_request_next Y snapshot_stopped} \
  spare17_aoi21x1_0 {A1 snapshot_request_n A2 config_busy B snapshot_stopped Y snapshot_request_turn}

# CHn_STATUS[27] and [28] in the read data. The channel multiplexer's two
# halves are NAND terms of which one is always 1, so their XOR is their NAND.
lappend cells \
  spare16_oai22x1_0 {A1 paddr2_n A2 flag_n1 B1 paddr2 B2 flag_n0 Y flag01} \
  spare19_oai22x1_0 {A1 paddr2_n A2 flag_n3 B1 paddr2 B2 flag_n2 Y flag23} \
  spare16_aoi21x1_0 {A1 paddr3_n A2 flag01 B low Y flag01_near} \
  spare16_bufx2_0   {A flag01_near Y flag01_n} \
  spare20_nand2x1_1 {A paddr3 B flag23 Y flag23_near} \
  spare19_bufx2_0   {A flag23_near Y flag23_n} \
  spare18_xor2x2_0  {A flag23_n B flag01_n Y flag} \
  spare19_nor2x1_1  {A psel_n B status_region_n Y status_read} \
  spare19_invx1_1   {A read27_zero Y read27_nonzero} \
  spare19_aoi21x1_0 {A1 status_read A2 flag B read27_nonzero Y read27_zero_eco} \
  spare20_invx1_1   {A read28_zero Y read28_nonzero} \
  spare20_nor2x1_0  {A status_read B read28_nonzero Y read28_zero_eco}

# Spare gates and their tie nets are dont_touch, which holds them through
# the flow; it is lifted for the rewiring and set again after it.
set used {}
foreach {name connections} $cells {
  set inst [find_inst $name]
  set group [lindex [split $name _] 0]
  $inst setDoNotTouch 0
  foreach kind {low high} {
    [$block findNet ${group}_$kind] setDoNotTouch 0
  }
  foreach {pin signal} $connections {
    switch -- $signal {
      low -
      high {
        set net [$block findNet ${group}_$signal]
        if {$net eq "NULL"} {
          error "eco: no tie net ${group}_$signal"
        }
      }
      default {
        set net [net_of $signal]
      }
    }
    connect $inst $pin $net
  }
  lappend used $inst
}

foreach inst $used {
  if {![string match *sdfh* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The 1.2 pins that now take the new terms
connect $start_gate B [net_of config_idle_terms]
connect $start_gate C [net_of snapshot_request_n]
connect $start_gate D [net_of acknowledges_low]
connect $request_flop D [net_of snapshot_request_turn]
connect $read27_gate A [net_of read27_zero_eco]
connect $read28_gate A [net_of read28_zero_eco]
puts "eco: [llength $used] spare cells used, [llength $new_nets] nets made"

# Scan
# The pclk flags join the pclk chain just ahead of the nearest chain flop
# whose scan input net stays on the layers that the patch may change. The
# snapshot flags use their scan multiplexer for the capture and stay out of
# the chains.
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

proc top_layer_of {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $layer)}]
  }
  return $top
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set patch_top 5

# Scan enable of the nearest chain flop of the domain whose enable net
# stays on the patch's layers
proc scan_enable_near {flop root} {
  lassign [center_of $flop] x y
  set candidates {}
  dict for {bit names} $::chains {
    if {[dict get $::chain_head $bit] ne $root} {
      continue
    }
    foreach name $names {
      set other [find_inst $name]
      lassign [center_of $other] other_x other_y
      lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [pin_net [lindex $candidate 1] SE]
    if {[top_layer_of $net] <= $::patch_top} {
      return $net
    }
  }
  error "eco: no scan enable on $root within the patch's layers"
}
proc insert_in_chain {root flop} {
  lassign [center_of $flop] x y
  set best {}
  dict for {bit names} $::chains {
    if {[dict get $::chain_head $bit] ne $root} {
      continue
    }
    set position 0
    foreach name $names {
      set next [find_inst [string map {\\ {}} $name]]
      set link [pin_net $next SI]
      if {[top_layer_of $link] <= $::patch_top && ![regexp {(^|\.)stage2($|[^A-Za-z0-9_])} $name]} {
        lassign [center_of $next] next_x next_y
        set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $bit $position $next]
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "eco: no chain on $root takes [$flop getName]"
  }
  lassign $best distance bit position next
  connect $flop SI [pin_net $next SI]
  connect $flop SE [scan_enable_near $flop $root]
  connect $next SI [pin_net $flop QN]
  dict set ::chains $bit [linsert [dict get $::chains $bit] $position [$flop getName]]
  puts [format "eco: %s in chain %d ahead of %s, %.1f um away" [$flop getName] $bit [$next getName] [microns $distance]]
}

foreach {n group} $channel_group {
  insert_in_chain pclk [find_inst ${group}_sdfhx1_1]
}

set file [open $eco_dir/6_scan_stitch.chains w]
dict for {bit names} $chains {
  set length [llength $names]
  puts $file "chain $bit clock [dict get $chain_head $bit] length $length [expr {$length % 2 ? "inverted" : "true"}]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file

# Every net whose pins changed must lie on the patch's layers, so that its
# wires can go and be laid again there.
set far 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[top_layer_of $net] > $patch_top} {
    puts "eco: touched net $name has wire above M$patch_top"
    incr far
  }
}
if {$far > 0} {
  error "eco: $far touched nets reach above M$patch_top"
}
foreach net [$block getNets] {
  if {[regexp {^spare\d+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
if {[llength [$block getInsts]] != $start_insts} {
  error "eco: the instance count changed"
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set file [open $eco_dir/touched_nets.txt w]
puts $file [join [lsort -dictionary [dict keys $touched]] "\n"]
close $file
set file [open $eco_dir/spares_used.txt w]
foreach name [lsort -dictionary [lmap inst $used {$inst getName}]] {
  puts $file "$name [[[find_inst $name] getMaster] getName]"
}
close $file
puts "eco: [dict size $touched] nets touched"

write_def $eco_dir/edit.def
write_verilog $eco_dir/edit.v
