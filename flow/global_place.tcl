# Global placement, timing-driven, ahead of the scan stitch

source flow/common.tcl
open_stage 4_scan_swap

global_placement -timing_driven -routability_driven -density $place(density)

estimate_parasitics -placement
repair_design

report_stage 5_global_place
save_stage 5_global_place
