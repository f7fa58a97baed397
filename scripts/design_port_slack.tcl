# Worst setup and hold slack at each port of the routed top, timed with the
# sign-off run's parasitics and the constraints as it applied them, port
# budgets from the clock tree included. It is the reference of the timing
# model's check, since the sign-off run lists only each endpoint's worst path,
# and a port whose paths all end where another path is worse appears there
# not at all.

source flow/common.tcl
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set sdc $::env(SDC)
set out $::env(OUT)
foreach file [list $build_dir/final.odb $sdc $parasitics] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "design port slack: FAIL, cannot read $file"
    exit 1
  }
}

read_db $build_dir/final.odb
read_timing $corner
set ::clock_tree_built 1
# The sign-off run writes its constraints in ns, and the kit's libraries
# count in ps.
set_cmd_units -time ns
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]
read_spef $parasitics

# Slack in ps, or - where no path is timed
proc worst {delay direction port} {
  set to [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $to $port -path_delay $delay -sort_by_slack]
  if {![llength $paths]} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

file mkdir [file dirname $out]
set file [open $out w]
puts $file "# port\tdirection\tsetup_ps\thold_ps, $level routed at $corner, mode func, parasitics $parasitics"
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
  puts "design port slack: FAIL, no port path was timed"
  exit 1
}
puts "design port slack: $timed ports timed at $corner, written to $out"
