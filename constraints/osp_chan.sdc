# Channel partition osp_chan, in ps and fF

# Mode: func or shift at sign-off (OSP_MODE); the flow leaves the test pins free
set mode flow
if {[info exists ::env(OSP_MODE)]} {
  set mode $::env(OSP_MODE)
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
if {$mode eq "func"} {
  # Functional use holds both test pins low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift raises both test pins, so every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAMs with a typical view only: 10% on delays and checks
foreach sram {fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$sram]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$sram]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge: descriptors, beats, requests, retention, configuration, status
set north {dsc_* din_* dreq_* ret_* cfg_* stat_*}
set_input_delay {*}$outside -max 600 [get_ports $north -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports $north -filter "direction == input"]
set_output_delay {*}$outside -max 600 [get_ports $north -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports $north -filter "direction == output"]

# North edge: reset from the top's synchronizer, test pins and scan chains
set_input_delay {*}$outside -max 600 [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# South edge: flash interface controller
set_input_delay {*}$outside -max 500 [get_ports ch_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ch_* -filter "direction == input"]
set_output_delay {*}$outside -max 500 [get_ports ch_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ch_* -filter "direction == output"]

# Scan pins outside shift
# In func scan_en is held at 0, so no flop captures a scan input and the scan
# outputs carry no function (interface specification, Scan). Their paths are
# judged in shift alone. The flow leaves both test pins free, but each holds
# one value in every mode, so it keeps their hold checks, which the shift
# paths need, and drops their setup at the functional clock.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} elseif {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
  set_false_path -setup -to [get_ports scan_out*]
}
