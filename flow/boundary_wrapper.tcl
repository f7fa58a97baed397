# The top's timing model alone in a wrapper with the block's own ports

# Writes a wrapper module of the ports that the netlist declares for the
# level, reads the corner's libraries and the model, and links it.
proc link_boundary {level netlist model corner wrapper} {
  set file [open $netlist]
  set declarations {}
  set connections {}
  set names {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*module\\s+$level\\M" $line]} {
      set inside 1
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  if {![llength $names]} {
    error "boundary: $netlist declares no port of $level"
  }

  set out [open $wrapper w]
  puts $out "module ${level}_boundary ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $level u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  foreach library [set ::lib_$corner] {
    read_liberty $library
  }
  read_liberty $model
  read_verilog $wrapper
  link_design ${level}_boundary
  return $names
}
