# Layout settings of the channel partition, by stage

# floorplan
# The outline followed from the synthesized area (cells and SRAMs) at the
# starting utilization and aspect below, rounded up to the site and row grid.
# It is fixed at RTL freeze to the die that this gave.
set floorplan(utilization) 0.52
set floorplan(aspect) 1.71
set floorplan(die) {87.696 148.230}
set floorplan(core_margin) 1.08
set floorplan(site) asap7sc7p5t
set floorplan(routing_layers) M2-M6
set floorplan(top_layer) M6
set floorplan(tap_distance) 25

# Staging banks stand in two columns of two between the north beat input and
# the south data output. The west column is mirrored so that its pins face
# east, the east column faces west. Banks go in name order to the places
# below, so each beat pair (banks 0 and 1, 2 and 3) spans both columns.
set floorplan(staging_master) fakeram_256x64
set floorplan(staging_places) {
  {west 0 MY}
  {east 0 R0}
  {west 1 MY}
  {east 1 R0}
}
# The band below the columns holds the channel's port registers and the
# read-ahead buffer. Banks in a column stand 1.2 um apart, which keeps a
# bank's lowest pins clear of the obstruction of the bank below (the router
# left spacing faults there with the banks abutted) and keeps the upper bank
# on the 2.16 um grid of rows and tracks.
set floorplan(staging_bottom) 15.12
set floorplan(staging_gap) 1.2

# The record SRAM sits in the north half, above the west column, with its
# pins facing east into the pairing logic.
set floorplan(record_master) fakeram7_128x64
set floorplan(record_place) {west MY}
set floorplan(record_gap) 4.32

# Rows stay this far from every SRAM. Along the pin edge a band is kept free
# in global placement for the hold buffers, about five an input: 74 inputs
# of a BUFx2 (0.073 um2) five times over take 27 um2, a third of the band.
set floorplan(macro_halo) 0.54
set floorplan(pin_band) 2.16

# pins
# North and south pins are on M5, on its tracks. The channel group keeps this
# margin at both ends of the south edge for the top's descriptor, data-in and
# release pins, which lie between the partitions' channel groups.
set pins(layer) M5
set pins(size) {0.024 0.4}
set pins(south_margin) 11.0
set pins(north_margin) 2.0

# power grid
# straps: width, spacing, pitch and offset in um
set pdn(rail_width) 0.018
set pdn(strap_m5) {0.12 0.072 2.16 1.50}
set pdn(strap_m6) {0.288 0.096 4.32 1.504}
set pdn(pin_layer) M6

# scan: chains by root clock, each with its scan_in and scan_out bits
set scan(chains) {
  {clk 0 1 2 3}
}

# placement
set place(density) 0.60
set place(clock_wire_layer) M5
set place(setup_margin) 0

# spare cells
# A group of cells for metal-only ECOs stands at each point of a grid over
# the core, and the scan stitch leaves its flops out by the name prefix.
# Gate inputs and the flops' data, scan and enable pins are tied within the
# group, and the flops run on the clock port that most registers within the
# stated distance use.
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
set spare(clocks) {clk}
# Five columns and eight rows, a point at the centre of each cell of the
# core. Points over the SRAM columns find no room within the reach and are
# dropped, which leaves 31 groups.
set spare(origin) {9.634 10.209}
set spare(pitch) {17.107 18.259}
set spare(reach) 2.16
set spare(distance) 15

# clock tree
# The SRAMs come off the clock before the tree is built. Afterwards each gets
# a buffer of its own (sram_buffer) beside the leaf of the nearest register,
# so that it is clocked with its registers rather than on an early tree of
# its own.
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
# Clock nets stay on M4 and above, where the M5 values used for their
# estimates hold.
set route(clock_layers) M4-M6
set route(layer_adjustment) {{M2 0.3} {M3 0.2} {M4 0.2} {M5 0.1} {M6 0.1}}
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
set final(decap_need_pf) 80
set final(decap_macros) {fakeram_256x64 fakeram7_128x64}
set final(decap_reach) 3.0
set final(decap_bin) 10.0
