# Worst setup and hold slack at each port of the top's timing model, timed
# alone in its wrapper under the hand-off's boundary SDC

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set out $::env(OUT)
source build/lib/library.tcl
source flow/boundary_wrapper.tcl

set model $handoff/lib/${level}_$corner.lib
set sdc $handoff/sdc/${level}_func_$corner.sdc
foreach file [list $handoff/netlist/$level.v $model $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "model port slack: FAIL, cannot read $file"
    exit 1
  }
}
file mkdir [file dirname $out]
set ports [link_boundary $level $handoff/netlist/$level.v $model $corner $out.wrapper.v]
read_sdc $sdc

# Every port of the netlist must be a pin of the model.
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [get_pins -quiet -of_objects $net] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "model port slack: FAIL, the model lacks [llength $missing] ports: [lrange $missing 0 9]"
  exit 1
}

# Slack in ps, or - where no path is timed
proc worst {delay direction port} {
  set to [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $to $port -path_delay $delay -sort_by_slack]
  if {![llength $paths]} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set file [open $out w]
puts $file "# port\tdirection\tsetup_ps\thold_ps, $level model at $corner, mode func"
set timed 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set setup [worst max $direction $port]
  set hold [worst min $direction $port]
  if {$setup ne "-"} {
    incr timed
  }
  puts $file "[get_full_name $port]\t$direction\t$setup\t$hold"
}
close $file
if {$timed == 0} {
  puts "model port slack: FAIL, no port path was timed"
  exit 1
}
puts "model port slack: $timed ports timed at $corner, written to $out"
