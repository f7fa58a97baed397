# Repair and detailed placement

source flow/common.tcl
open_stage 6_scan_stitch

# Every port gets a buffer at its pin, so that the port's driver and load see
# one known cell. At an input it also pays part of the hold delay that
# inputs need against the derated clock tree. A scan output leaves the last
# flop of its chain, which drives logic too.
buffer_ports -inputs -outputs

# Later repair may take a port's buffer out again as one on a short net,
# which left apb_penable driving logic in a trial build, so each port's own
# buffer is kept from here on. Clock ports are left to the tree builder.
set kept 0
set data_ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[lsearch -exact $data_ports [$bterm getName]] < 0} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "detail place: $kept port buffers kept"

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
