# Global route, timing on its parasitics, repair and antennas

source flow/common.tcl
open_stage 8_cts {ss ff}
set report $build_dir/9_global_route.rpt
file delete $report

foreach adjustment $route(layer_adjustment) {
  set_global_routing_layer_adjustment {*}$adjustment
}

# The route stops with an error on overflow.
global_route -congestion_report_file $build_dir/9_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $report "global route, before repair"

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/9_global_route_congestion.rpt
estimate_parasitics -global_routing

# antennas
set antennas [check_antennas -report_file $build_dir/9_global_route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  check_placement
  set antennas [check_antennas -report_file $build_dir/9_global_route_antenna.rpt]
}

save_stage 9_global_route

report_corners $report "global route, after repair, $antennas antenna violations"
append_report $report {
  report_design_area
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
