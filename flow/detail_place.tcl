# Repair and detailed placement

source flow/common.tcl
open_stage 6_scan_stitch

# Every port gets a buffer at its pin, so that the port's driver and load see
# one known cell. At an input it also pays part of the hold delay that
# inputs need against the derated clock tree. A scan output leaves the last
# flop of its chain, which drives logic too.
buffer_ports -inputs -outputs

# The scan enable and the new scan wires get their buffers here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place(setup_margin)

detailed_placement
optimize_mirroring
check_placement

report_stage 7_detail_place
set report $build_dir/7_detail_place.rpt
tee -file $report -append -quiet {
  report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
}
save_stage 7_detail_place

# Congestion and timing on global routes, for the report only: the routes
# are not kept in the checkpoint.
tee -file $report -append {
  global_route -allow_congestion -verbose
}
estimate_parasitics -global_routing
tee -file $report -append {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
