# Detailed route, once global routing closed without overflow and timing is
# nearly met

source flow/common.tcl
open_stage 9_global_route {ss ff}
set report $build_dir/10_detail_route.rpt
file delete $report

# Paths from the test pins are left out of the gate. Both sign-off modes
# hold them constant, and only the flow's combined mode times them.
estimate_parasitics -global_routing
foreach corner $session_corners {
  set worst 0
  foreach path [find_timing_paths -path_delay max -corner $corner -sort_by_slack \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_full_name [get_property $path startpoint]] ni $route(static_inputs)} {
      set worst [get_property $path slack]
      break
    }
  }
  if {$worst < $route(detail_slack_floor)} {
    error "detail route: setup slack $worst ps at $corner, below $route(detail_slack_floor) ps"
  }
}

detailed_route -output_drc $build_dir/10_detail_route_drc.rpt -verbose 1
set violations [router_violations $build_dir/10_detail_route_drc.rpt]

save_stage 10_detail_route

extract_parasitics -ext_model_file $final(extraction_rules)
write_spef $build_dir/10_detail_route.spef
read_spef $build_dir/10_detail_route.spef
report_corners $report "detailed route, extracted, $violations router violations"
append_report $report {
  report_design_area
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
