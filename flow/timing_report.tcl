# Placed timing of one mode at the slow corner, worst paths broken down

source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(OSP_MODE)

read_db $build_dir/$stage.odb
read_timing ss
read_sdc $build_dir/1_synth.sdc
set_wire_values
estimate_parasitics -placement

set report [open $build_dir/${stage}_$mode.timing w]
puts $report "mode $mode, slow corner, wires estimated from placement"
set worst [find_timing_paths -path_delay max -sort_by_slack]
set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0}]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
puts $report [format "worst slack %.1f ps" $worst_slack]
puts $report [format "total negative slack %.1f ps" [sta::total_negative_slack_cmd max]]
puts $report "failing endpoints $failing"
puts $report ""
puts $report [format "%8s %5s %7s %7s  %s" slack depth cells wires "startpoint -> endpoint"]

foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set start_pin [get_property $path startpoint]
  set start_inst [expr {[get_property $start_pin is_port] ? "" : [get_name [$start_pin instance]]}]
  set depth 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {![get_property $pin is_port] && ![get_property $previous_pin is_port]
          && [$pin instance] eq [$previous_pin instance]} {
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [get_name [$pin instance]] ne $start_inst} {
      incr depth
    }
    set previous [list $pin $arrival]
  }
  puts $report [format "%8.1f %5d %7.1f %7.1f  %s -> %s" [get_property $path slack] $depth \
    $cell_delay $wire_delay [get_full_name $start_pin] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
close $report

tee -file $build_dir/${stage}_$mode.timing -append {
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
}
