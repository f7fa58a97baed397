# Layout settings of the top, by stage

# floorplan
# The four partitions stand in a row along the south edge, with a channel at
# each end and between each pair, a south channel for the port buffers and
# pin registers, and a strip along the north edge for the top's own logic and
# SRAMs. The outline follows from the partition's size and these widths,
# which are multiples of the 0.432 um and 2.16 um placement grid. The strip
# holds the upright gather SRAM (42 um) with a few rows below it. The die
# that these gave is fixed at RTL freeze.
set floorplan(channel) 10.368
set floorplan(south_channel) 10.8
set floorplan(strip) 46.44
set floorplan(die) {402.624 205.470}
set floorplan(core_margin) 1.08
set floorplan(site) asap7sc7p5t
set floorplan(routing_layers) M2-M7
set floorplan(top_layer) M7
set floorplan(tap_distance) 25
set floorplan(partition_master) osp_chan
set floorplan(partition_halo) 0.54

# Gather SRAM at the west end of the strip with its pins facing east, and the
# scoreboard SRAM at the east end with its pins facing west, both flush with
# the north edge.
set floorplan(gather_master) fakeram_256x64
set floorplan(gather_place) {west MY}
set floorplan(scoreboard_master) fakeram7_128x64
set floorplan(scoreboard_place) {east R0}
set floorplan(macro_halo) 0.54
set floorplan(pin_band) 2.16

# pins
set pins(layer) M5
set pins(size) {0.024 0.4}
set pins(south_gap) 0.96
set pins(north_margin) 20.0

# power grid
# M1 and M2 rails and M5 and M6 straps feed the top's own rows. M7 straps run
# over everything and join the partitions' M6 pins, and M8 and M9 carry the
# supply, with pins on M9. Straps: width, spacing, pitch and offset in um. The
# cut pitches keep the via arrays to the deck's spacing above M6.
set pdn(rail_width) 0.018
set pdn(strap_m5) {0.12 0.072 2.16 1.50}
set pdn(strap_m6) {0.288 0.096 4.32 1.504}
set pdn(strap_m7) {0.544 0.544 8.64 2.0}
set pdn(strap_m8) {1.6 1.6 17.28 4.0}
set pdn(strap_m9) {1.6 1.6 17.28 4.0}
set pdn(pin_layer) M9
set pdn(cut_pitch_m6_m7) 0.078
set pdn(cut_pitch_m7_m8) 0.078
set pdn(cut_pitch_m8_m9) 0.114

# scan: four clk chains and one pclk chain in the top's own logic
set scan(chains) {
  {clk 16 17 18 19}
  {pclk 20}
}

# placement
set place(density) 0.55
set place(clock_wire_layer) M5
set place(setup_margin) 0

# Pin registers held in the south channel over their own pins, each group
# as {register pattern, port pattern}. The descriptor register feeds the
# gather through a plain register stage, so the long wire north belongs
# after it rather than inside the 532 ps budget from the pin.
set place(pin_registers) {
  {u_desc_port.* desc_*}
}
set place(pin_register_reach) 2.16
set place(pin_register_fill) 0.4

# spare cells
# A group of cells for metal-only ECOs stands at each point of a grid over
# the core, and the scan stitch leaves its flops out by the name prefix.
# Gate inputs and the flops' data, scan and enable pins are tied within the
# group, and the flops run on the clock port that most registers within the
# stated distance use. A group with no register within that distance, such
# as those halfway up the channels, has no flops.
set spare(prefix) spare
set spare(flop) SDFH*
set spare(group) {
  {SDFHx1_ASAP7_75t_R 2}
  {NAND2x1_ASAP7_75t_R 2}
  {NOR2x1_ASAP7_75t_R 2}
  {INVx1_ASAP7_75t_R 2}
  {AOI21x1_ASAP7_75t_R 1}
  {OAI22x1_ASAP7_75t_R 1}
  {XOR2x2_ASAP7_75t_R 1}
  {BUFx2_ASAP7_75t_R 1}
  {BUFx4_ASAP7_75t_R 1}
}
set spare(tie_low) TIELOx1_ASAP7_75t_R
set spare(tie_high) TIEHIx1_ASAP7_75t_R
set spare(tied_high) {NAND2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R}
set spare(group_rows) 2
set spare(clocks) {clk pclk}
# Columns at every channel's centre and halfway between, rows along the south
# channel, halfway up the channels and along the middle of the strip. Points
# over a partition are dropped. The reach lets the points at the strip's
# ends move beside the SRAMs there.
set spare(origin) {5.184 5.670}
set spare(pitch) {49.032 88.155}
set spare(reach) 25
set spare(distance) 47

# clock tree
# The SRAMs come off the clock before the tree is built. Afterwards each gets
# a buffer of its own (sram_buffer) beside the leaf of the nearest register.
# The partitions stay on the tree, which balances them by the insertion delay
# of their views.
set cts(detached_masters) {fakeram_256x64 fakeram7_128x64}
set cts(root_buffer) BUFx16f_ASAP7_75t_R
set cts(sram_buffer) BUFx12_ASAP7_75t_R
set cts(max_skew) 25
set cts(cluster_size) 24
set cts(cluster_diameter) 40
set cts(setup_margin) 15
set cts(hold_margin) 12
set cts(scan_enable_fanout) 64

# routing
set route(clock_layers) M4-M7
set route(layer_adjustment) {{M2 0.3} {M3 0.2} {M4 0.2} {M5 0.1} {M6 0.1} {M7 0.1}}
set route(setup_margin) 10
set route(hold_margin) 10
# Detailed routing starts only with setup this close to met on global
# routes. Extracted setup came out 19 to 24 ps better than the global-route
# estimate on the partition, and the ECO stage takes what remains.
set route(detail_slack_floor) -40
set route(static_inputs) {scan_en test_mode}

# final
set final(fill_cells) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set final(extraction_rules) $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Decap on the free sites of the routed level, before the fill. The need is
# the charge of a clock edge at 5% droop less the capacitance of idle logic.
# Cells within the reach of a clock leaf driver or an SRAM's signal pins go
# first, then those in the bins with the most registers.
set final(decap_table) flow/decap_cells.tsv
set final(decap_cells) {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set final(decap_need_pf) 59
set final(decap_macros) {fakeram_256x64 fakeram7_128x64}
set final(decap_reach) 3.0
set final(decap_bin) 10.0
