# Decap, fill, checks, and the routed database with its extracted timing

source flow/common.tcl
open_stage 10_detail_route {ss ff}
set report $build_dir/11_final.rpt
file delete $report

source flow/decap.tcl
filler_placement $final(fill_cells)
global_connect
check_placement
set violations [router_violations $build_dir/11_final_drc.rpt]
save_stage 11_final

extract_parasitics -ext_model_file $final(extraction_rules)
write_spef $build_dir/11_final.spef
read_spef $build_dir/11_final.spef
report_corners $report "final, extracted, $violations router violations"
set file [open $report a]
puts $file $decap_summary
close $file
append_report $report {
  report_design_area
  report_clock_latency -corner slow -digits 1
  report_clock_latency -corner fast -digits 1
  report_clock_skew -corner slow -digits 1
  report_clock_skew -corner fast -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
