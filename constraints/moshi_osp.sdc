# Moshi-OSP top moshi_osp, with the four osp_chan partitions as hard blocks, in ps and fF

# Mode: func or shift at sign-off (OSP_MODE); the flow leaves the test pins free
set mode flow
if {[info exists ::env(OSP_MODE)]} {
  set mode $::env(OSP_MODE)
}

# clk: everything but the APB registers
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk: APB slave and configuration registers
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test pins
if {$mode eq "func"} {
  # Functional use holds both test pins low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift raises both test pins, so every clock gate is open and the
  # reset synchronizers are bypassed.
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

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing is a two-stage synchronizer or
# data held still by a synchronized handshake, so each path is bounded by one
# clk period, skew left out, and has no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Resets
if {$mode eq "func"} {
  # Both resets are asynchronous at the pins and reach only the first stages
  # of their synchronizers, so they are bounded like a crossing, with no hold check.
  set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency 1111 -from [get_ports presetn]
  set_false_path -hold -from [get_ports presetn]
} else {
  # In shift the tester drives both resets in step with their clocks through
  # the synchronizers' bypass. The flow times them so too, since it must close
  # both modes and the bypass paths are the longer ones.
  set_input_delay {*}$core -max 500 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$apb -max 500 [get_ports presetn]
  set_input_delay {*}$apb -min 0 [get_ports presetn]
}

# Descriptors from the FTL cores
set_input_delay {*}$core -max 680 [get_ports desc_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports desc_* -filter "direction == input"]
set_output_delay {*}$core -max 680 [get_ports desc_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports desc_* -filter "direction == output"]

# Page data and data requests, buffer manager
set_input_delay {*}$core -max 625 [get_ports din_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports din_* -filter "direction == input"]
set_output_delay {*}$core -max 625 [get_ports din_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports din_* -filter "direction == output"]

# Releases to the buffer manager
set_input_delay {*}$core -max 625 [get_ports rel_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports rel_* -filter "direction == input"]
set_output_delay {*}$core -max 625 [get_ports rel_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports rel_* -filter "direction == output"]

# Flash interface controllers, channels 0 to 3
set channels {ch0_* ch1_* ch2_* ch3_*}
set_input_delay {*}$core -max 440 [get_ports $channels -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports $channels -filter "direction == input"]
set_output_delay {*}$core -max 440 [get_ports $channels -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports $channels -filter "direction == output"]

# APB3 on pclk
set_input_delay {*}$apb -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 4000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# Test pins and scan chains: chains 0 to 19 on clk, chain 20 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 500 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 500 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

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
