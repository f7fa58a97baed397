# Pins of a level's LEF abstract against its netlist, the pin order and its DEF

set level $::env(LEVEL)
set lef $::env(LEF)
set netlist $::env(NETLIST)
set def $::env(DEF)
set table $::env(TABLE)
source build/lib/library.tcl
source flow/settings/$level.tcl
source scripts/pin_order.tcl

set failures 0
set checks 0
proc check {ok message} {
  incr ::checks
  if {$ok} {
    puts "lef pin check: pass  $message"
  } else {
    puts "lef pin check: FAIL  $message"
    incr ::failures
  }
}

foreach file [list $lef $netlist $def] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "lef pin check: FAIL  cannot read $file"
    exit 1
  }
}

# Port bits of the netlist, from the level's module header
set file [open $netlist]
set ports {}
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp "^\\s*module\\s+$level\\M" $line]} {
    set inside 1
  } elseif {!$inside} {
    continue
  } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name [string toupper $direction]
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {![dict size $ports]} {
  puts "lef pin check: FAIL  $netlist declares no port of $level"
  exit 1
}

# Die and supply pins of the DEF
set file [open $def]
set die {}
set def_units 1000
set supply {}
set pin ""
set in_pins 0
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^PINS \d+} $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*-\s+(\S+)\s} $line -> pin]} {
  } elseif {$in_pins && $pin in {VDD VSS} && [regexp {\+ LAYER (\S+)} $line -> layer]} {
    dict lappend supply $pin $layer
  }
}
close $file

read_lef $lib_tech_lef
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  foreach candidate [$library getMasters] {
    if {[$candidate getName] eq $level} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  puts "lef pin check: FAIL  $lef holds no macro $level"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# outline
check [expr {[$master getType] eq "BLOCK"}] "$level is a block, class [$master getType]"
lassign $die x0 y0 x1 y1
set die_size [expr {[llength $die] == 4 ? [format "%.3f x %.3f" [expr {double($x1 - $x0) / $def_units}] \
  [expr {double($y1 - $y0) / $def_units}]] : "unknown"}]
check [expr {"[um $width] x [um $height]" eq $die_size}] "size [um $width] x [um $height] um, the DEF's die $die_size um"

# signal pins against the netlist
set shapes {}
set directions {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set directions $name [$mterm getIoType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes $name $box
    }
  }
}
set absent {}
set unexpected {}
set turned {}
foreach name [dict keys $ports] {
  if {![dict exists $directions $name]} {
    lappend absent $name
  } elseif {[dict get $directions $name] ne [dict get $ports $name]} {
    lappend turned $name
  }
}
foreach name [dict keys $directions] {
  if {![dict exists $ports $name]} {
    lappend unexpected $name
  }
}
check [expr {[llength $absent] == 0}] \
  "every one of the netlist's [dict size $ports] ports has a pin[expr {[llength $absent] ? ", missing: [join [lrange $absent 0 9] {, }]" : ""}]"
check [expr {[llength $unexpected] == 0}] \
  "no signal pin outside the netlist[expr {[llength $unexpected] ? ": [join [lrange $unexpected 0 9] {, }]" : ""}]"
check [expr {[llength $turned] == 0}] \
  "pin directions as in the netlist[expr {[llength $turned] ? ", differing: [join [lrange $turned 0 9] {, }]" : ""}]"
set unplaced [pin_order_unplaced $level [dict keys $ports]]
check [expr {[llength $unplaced] == 0}] \
  "every port in the pin order[expr {[llength $unplaced] ? ", not: [join [lrange $unplaced 0 9] {, }]" : ""}]"

# edges and order, west to east with each bus LSB west
set out [open $table w]
puts $out [format "%-6s %5s %-9s %-22s %10s %s" edge order group port x_um layer]
set off_layer {}
foreach edge {south north} {
  set previous ""
  set previous_port ""
  set off_edge {}
  set out_of_order {}
  set order 0
  foreach group [pin_order $level $edge [dict keys $ports]] {
    lassign $group group_name bits
    foreach port $bits {
      if {![dict exists $shapes $port]} {
        continue
      }
      set box [lindex [dict get $shapes $port] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pins(layer)} {
        lappend off_layer $port
      }
      if {$edge eq "south" && [$box yMin] != 0 || $edge eq "north" && [$box yMax] != $height} {
        lappend off_edge $port
      }
      if {$previous ne "" && $x <= $previous} {
        lappend out_of_order "$previous_port>$port"
      }
      set previous $x
      set previous_port $port
      incr order
      puts $out [format "%-6s %5d %-9s %-22s %10s %s" $edge $order $group_name $port [um $x] $layer]
    }
  }
  check [expr {[llength $off_edge] == 0}] \
    "$edge pins on the $edge edge[expr {[llength $off_edge] ? ", off: [join [lrange $off_edge 0 9] {, }]" : ""}]"
  check [expr {[llength $out_of_order] == 0}] \
    "$edge pins west to east in the pin order, LSB west[expr {[llength $out_of_order] ? ", out of order: [join [lrange $out_of_order 0 9] {, }]" : ""}]"
}
close $out
check [expr {[llength $off_layer] == 0}] \
  "signal pins on $pins(layer)[expr {[llength $off_layer] ? ", not: [join [lrange $off_layer 0 9] {, }]" : ""}]"

# supply pins, as many shapes as the DEF's and on its layer
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  set layers {}
  if {$mterm ne "NULL" && [$mterm getSigType] eq $use} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set expected [expr {[dict exists $supply $net] ? [dict get $supply $net] : {}}]
  check [expr {[llength $layers] > 0 && [lsort -unique $layers] eq [list $pdn(pin_layer)]
      && [llength $layers] == [llength $expected]}] \
    "$net pin of use $use with [llength $layers] shapes on [lsort -unique $layers], the DEF's $net pin [llength $expected] on [lsort -unique $expected]"
}

# Obstructions over the whole die on every routing layer the level uses,
# signals and supply alike
set top_level [expr {max([[$tech findLayer $floorplan(top_layer)] getRoutingLevel],
  [[$tech findLayer $pdn(pin_layer)] getRoutingLevel])}]
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING" && [$box xMin] <= 0 && [$box yMin] <= 0
      && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set covered [$layer getName] 1
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level
      && ![dict exists $covered [$layer getName]]} {
    lappend open_layers [$layer getName]
  }
}
check [expr {[llength $open_layers] == 0}] \
  "obstructions over the die on routing layers up to [[$tech findRoutingLayer $top_level] getName][expr {[llength $open_layers] ? ", open: $open_layers" : ""}]"

puts "lef pin check: $checks checks, $failures failed on $lef"
if {$failures > 0} {
  exit 1
}
