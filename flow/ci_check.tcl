# Checks of a placed stage for CI: constraints, macros and supplies

source flow/common.tcl
set stage $::env(STAGE)

read_db $build_dir/$stage.odb
read_timing ss
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "ci check: FAIL $message"
}

# Constraints read without a warning, so every name in them matches.
tee -variable sdc_log [list read_sdc $build_dir/1_synth.sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "constraint: $line"
  }
}
set_wire_values
estimate_parasitics -placement

# No unconstrained endpoint, unclocked register, loop or port without delay
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  fail "timing set-up:\n$setup_log"
}

# Macros: legal orientation, placed and fixed, on the manufacturing grid,
# inside the core, no overlap
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  fail "no macro found"
}

# Supplies: every supply pin on the net of its kind, and each grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply grid $net: $message"
  }
}

# Spare cells: gates and ties dont_touch, flops free for the tree builder
set spare_cells 0
set wrong {}
foreach inst [$block getInsts] {
  if {![string match $spare(prefix)* [$inst getName]]} {
    continue
  }
  incr spare_cells
  if {[$inst isDoNotTouch] == [string match $spare(flop) [[$inst getMaster] getName]]} {
    lappend wrong [$inst getName]
  }
}
if {$spare_cells == 0} {
  fail "no spare cell"
} elseif {[llength $wrong] > 0} {
  fail "[llength $wrong] spare cells with dont_touch wrong, such as [lrange $wrong 0 3]"
}

report_stage ci_check
if {[llength $failures] > 0} {
  puts "ci check: [llength $failures] failures"
  exit 1
}
puts "ci check: constraints, macros, supplies and $spare_cells spare cells pass on $stage"
