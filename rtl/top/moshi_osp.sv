// Moshi-OSP top: four channel partitions and the shared logic of the north strip
module moshi_osp
  import osp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // channel 0
  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic [47:0]  ch0_cmd,
  output logic         ch0_dat_valid,
  input  logic         ch0_dat_ready,
  output logic [31:0]  ch0_dat,
  output logic         ch0_dat_last,
  input  logic         ch0_sts_valid,
  input  logic [15:0]  ch0_sts,

  // channel 1
  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic [47:0]  ch1_cmd,
  output logic         ch1_dat_valid,
  input  logic         ch1_dat_ready,
  output logic [31:0]  ch1_dat,
  output logic         ch1_dat_last,
  input  logic         ch1_sts_valid,
  input  logic [15:0]  ch1_sts,

  // page data in and data requests
  input  logic         din_valid,
  output logic         din_ready,
  input  logic [127:0] din_data,
  input  logic [1:0]   din_chan,
  input  logic         din_last,
  output logic         din_req_valid,
  input  logic         din_req_ready,
  output logic [31:0]  din_req,

  // channel 2
  output logic         ch2_cmd_valid,
  input  logic         ch2_cmd_ready,
  output logic [47:0]  ch2_cmd,
  output logic         ch2_dat_valid,
  input  logic         ch2_dat_ready,
  output logic [31:0]  ch2_dat,
  output logic         ch2_dat_last,
  input  logic         ch2_sts_valid,
  input  logic [15:0]  ch2_sts,

  // channel 3
  output logic         ch3_cmd_valid,
  input  logic         ch3_cmd_ready,
  output logic [47:0]  ch3_cmd,
  output logic         ch3_dat_valid,
  input  logic         ch3_dat_ready,
  output logic [31:0]  ch3_dat,
  output logic         ch3_dat_last,
  input  logic         ch3_sts_valid,
  input  logic [15:0]  ch3_sts,

  // releases
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [31:0]  rel_data,

  // APB3 configuration
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int OWN_SCAN_CHAINS = TOP_SCAN_CHAINS - CHANNELS * CHAN_SCAN_CHAINS;

  logic             clk_reset_n;
  logic             pclk_reset_n;
  logic             pclk_reset;
  logic             reset_desc;
  logic             reset_gather;
  logic             reset_din;
  logic             reset_merge;
  logic             reset_score;
  logic             reset_config;
  logic             reset_status;

  logic             desc_hold_valid;
  logic [63:0]      desc_hold_data;
  logic             desc_take;

  logic [3:0]       dsc_valid;
  logic [63:0]      dsc_data;
  logic [3:0]       dsc_accept;
  logic [3:0]       dsc_defer;
  logic [3:0]       dsc_freed;
  logic [3:0][6:0]  queued;
  logic [3:0][6:0]  deferred;
  logic [3:0]       stall;

  logic [3:0]       beat_valid;
  logic [127:0]     beat_data;
  logic             beat_last;

  logic [3:0]       dreq_valid;
  logic [3:0]       dreq_ready;
  logic [3:0][31:0] dreq_data;
  logic             request_valid;
  logic             request_ready;
  logic [21:0]      request_data;
  logic [21:0]      request_pin_data;

  logic [3:0]       ret_valid;
  logic [3:0][2:0]  ret_kind;
  logic [3:0][4:0]  ret_entry;
  logic [3:0][63:0] ret_data;
  logic [3:0]       ret_free_valid;
  logic [4:0]       ret_free_entry;
  logic             ret_free_reject;
  logic             release_valid;
  logic             release_ready;
  logic [27:0]      release_data;
  logic [27:0]      release_pin_data;
  logic             reject_taken;
  logic             entry_taken;
  logic [1:0]       taken_channel;
  logic [4:0]       taken_entry;
  logic [3:0]       count_program;
  logic [3:0]       count_reject;
  logic [3:0]       count_fail;

  logic [3:0]       cfg_valid;
  logic [3:0][1:0]  cfg_data;
  logic [3:0]       cfg_ack;
  logic [3:0][5:0]  stat_open;
  logic [3:0][5:0]  stat_entries;

  logic             cfg_request;
  logic [3:0][1:0]  cfg_request_data;
  logic [3:0]       cfg_request_mask;
  logic             cfg_acknowledge;
  logic             cfg_reload;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic [3:0]       load_pending;
  logic [3:0][26:0] snapshot_status;
  logic [3:0]       snapshot_load_pending;
  logic [3:0][31:0] snapshot_rejects;
  logic [3:0][31:0] snapshot_fails;
  logic [3:0][31:0] snapshot_programs;

  logic [CHANNELS*CHAN_SCAN_CHAINS-1:0] chan_scan_out;
  logic             unused_scan;

  // reset synchronizers
  osp_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (clk_reset_n)
  );

  osp_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .test_mode   (test_mode),
    .reset_n     (pclk_reset_n)
  );

  assign pclk_reset = !pclk_reset_n;

  // One reset flop per unit keeps the fanout local, and matches the register
  // that each partition puts on the synchronized reset at its edge.
  always_ff @(posedge clk) begin
    reset_desc <= !clk_reset_n;
    reset_gather <= !clk_reset_n;
    reset_din <= !clk_reset_n;
    reset_merge <= !clk_reset_n;
    reset_score <= !clk_reset_n;
    reset_config <= !clk_reset_n;
    reset_status <= !clk_reset_n;
  end

  // descriptors
  osp_desc_port u_desc_port (
    .clk        (clk),
    .reset      (reset_desc),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .out_valid  (desc_hold_valid),
    .out_take   (desc_take),
    .out_data   (desc_hold_data)
  );

  osp_gather u_gather (
    .clk        (clk),
    .reset      (reset_gather),
    .scan_en    (scan_en),
    .in_valid   (desc_hold_valid),
    .in_data    (desc_hold_data),
    .in_take    (desc_take),
    .dsc_valid  (dsc_valid),
    .dsc_data   (dsc_data),
    .dsc_accept (dsc_accept),
    .dsc_defer  (dsc_defer),
    .dsc_freed  (dsc_freed),
    .queued     (queued),
    .deferred   (deferred),
    .stall      (stall)
  );

  // page data and chunk requests
  osp_din_dist u_din_dist (
    .clk        (clk),
    .reset      (reset_din),
    .din_valid  (din_valid),
    .din_ready  (din_ready),
    .din_data   (din_data),
    .din_chan   (din_chan),
    .din_last   (din_last),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last)
  );

  osp_req_merge u_req_merge (
    .clk        (clk),
    .reset      (reset_merge),
    .dreq_valid (dreq_valid),
    .dreq_ready (dreq_ready),
    .dreq_data  (dreq_data),
    .out_valid  (request_valid),
    .out_ready  (request_ready),
    .out_data   (request_data)
  );

  osp_skid #(.WIDTH(22)) u_req_pins (
    .clk       (clk),
    .reset     (reset_merge),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   (request_data),
    .out_valid (din_req_valid),
    .out_ready (din_req_ready),
    .out_data  (request_pin_data)
  );

  assign din_req = {10'd0, request_pin_data};

  // retention scoreboard and releases
  osp_scoreboard u_scoreboard (
    .clk                  (clk),
    .reset                (reset_score),
    .scan_en              (scan_en),
    .ret_valid            (ret_valid),
    .ret_kind             (ret_kind),
    .ret_entry            (ret_entry),
    .ret_data             (ret_data),
    .ret_free_valid       (ret_free_valid),
    .ret_free_entry       (ret_free_entry),
    .ret_free_reject      (ret_free_reject),
    .release_valid        (release_valid),
    .release_ready        (release_ready),
    .release_data         (release_data),
    .reject_taken         (reject_taken),
    .entry_taken          (entry_taken),
    .taken_channel        (taken_channel),
    .taken_entry          (taken_entry),
    .count_program        (count_program),
    .count_reject         (count_reject),
    .count_fail           (count_fail)
  );

  osp_skid #(.WIDTH(28)) u_release_pins (
    .clk       (clk),
    .reset     (reset_score),
    .in_valid  (release_valid),
    .in_ready  (release_ready),
    .in_data   (release_data),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  (release_pin_data)
  );

  assign rel_data = {10'd0, release_pin_data[21:0]};

  // A reject's credit and an entry return once the word is taken at rel_, so
  // the partition never has more than two rejects unreleased, and keeps an
  // entry's tag until its last word has left.
  always_ff @(posedge clk) begin
    if (reset_score) begin
      reject_taken <= 1'b0;
      entry_taken <= 1'b0;
    end else begin
      reject_taken <= rel_valid && rel_ready && release_pin_data[21:20] == REL_REJECT;
      entry_taken <= rel_valid && rel_ready && release_pin_data[27];
    end
  end

  always_ff @(posedge clk) begin
    taken_channel <= release_pin_data[19:18];
    taken_entry <= release_pin_data[26:22];
  end

  // configuration and status
  osp_apb u_apb (
    .pclk                 (pclk),
    .reset                (pclk_reset),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .cfg_request          (cfg_request),
    .cfg_request_data     (cfg_request_data),
    .cfg_request_mask     (cfg_request_mask),
    .cfg_acknowledge      (cfg_acknowledge),
    .cfg_reload           (cfg_reload),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_status      (snapshot_status),
    .snapshot_load_pending (snapshot_load_pending),
    .snapshot_rejects     (snapshot_rejects),
    .snapshot_fails       (snapshot_fails),
    .snapshot_programs    (snapshot_programs)
  );

  osp_config u_config (
    .clk          (clk),
    .reset        (reset_config),
    .request      (cfg_request),
    .request_data (cfg_request_data),
    .request_mask (cfg_request_mask),
    .acknowledge  (cfg_acknowledge),
    .reload       (cfg_reload),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .load_pending (load_pending)
  );

  osp_status u_status (
    .clk               (clk),
    .reset             (reset_status),
    .scan_en           (scan_en),
    .queued            (queued),
    .deferred          (deferred),
    .stall             (stall),
    .open_slots        (stat_open),
    .entries_used      (stat_entries),
    .load_pending      (load_pending),
    .count_program     (count_program),
    .count_reject      (count_reject),
    .count_fail        (count_fail),
    .request           (snapshot_request),
    .acknowledge       (snapshot_acknowledge),
    .snapshot_status   (snapshot_status),
    .snapshot_load_pending (snapshot_load_pending),
    .snapshot_rejects  (snapshot_rejects),
    .snapshot_fails    (snapshot_fails),
    .snapshot_programs (snapshot_programs)
  );

  // channel partitions
  osp_chan u_chan0 (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0 +: CHAN_SCAN_CHAINS]),
    .scan_out        (chan_scan_out[0 +: CHAN_SCAN_CHAINS]),
    .dsc_valid       (dsc_valid[0]),
    .dsc_data        (dsc_data),
    .dsc_accept      (dsc_accept[0]),
    .dsc_defer       (dsc_defer[0]),
    .dsc_freed       (dsc_freed[0]),
    .din_valid       (beat_valid[0]),
    .din_data        (beat_data),
    .din_last        (beat_last),
    .dreq_valid      (dreq_valid[0]),
    .dreq_ready      (dreq_ready[0]),
    .dreq_data       (dreq_data[0]),
    .ret_valid       (ret_valid[0]),
    .ret_kind        (ret_kind[0]),
    .ret_entry       (ret_entry[0]),
    .ret_data        (ret_data[0]),
    .ret_free_valid  (ret_free_valid[0]),
    .ret_free_entry  (ret_free_entry),
    .ret_free_reject (ret_free_reject),
    .cfg_valid       (cfg_valid[0]),
    .cfg_data        (cfg_data[0]),
    .cfg_ack         (cfg_ack[0]),
    .stat_open       (stat_open[0]),
    .stat_entries    (stat_entries[0]),
    .ch_cmd_valid    (ch0_cmd_valid),
    .ch_cmd_ready    (ch0_cmd_ready),
    .ch_cmd          (ch0_cmd),
    .ch_dat_valid    (ch0_dat_valid),
    .ch_dat_ready    (ch0_dat_ready),
    .ch_dat          (ch0_dat),
    .ch_dat_last     (ch0_dat_last),
    .ch_sts_valid    (ch0_sts_valid),
    .ch_sts          (ch0_sts)
  );

  osp_chan u_chan1 (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out        (chan_scan_out[CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .dsc_valid       (dsc_valid[1]),
    .dsc_data        (dsc_data),
    .dsc_accept      (dsc_accept[1]),
    .dsc_defer       (dsc_defer[1]),
    .dsc_freed       (dsc_freed[1]),
    .din_valid       (beat_valid[1]),
    .din_data        (beat_data),
    .din_last        (beat_last),
    .dreq_valid      (dreq_valid[1]),
    .dreq_ready      (dreq_ready[1]),
    .dreq_data       (dreq_data[1]),
    .ret_valid       (ret_valid[1]),
    .ret_kind        (ret_kind[1]),
    .ret_entry       (ret_entry[1]),
    .ret_data        (ret_data[1]),
    .ret_free_valid  (ret_free_valid[1]),
    .ret_free_entry  (ret_free_entry),
    .ret_free_reject (ret_free_reject),
    .cfg_valid       (cfg_valid[1]),
    .cfg_data        (cfg_data[1]),
    .cfg_ack         (cfg_ack[1]),
    .stat_open       (stat_open[1]),
    .stat_entries    (stat_entries[1]),
    .ch_cmd_valid    (ch1_cmd_valid),
    .ch_cmd_ready    (ch1_cmd_ready),
    .ch_cmd          (ch1_cmd),
    .ch_dat_valid    (ch1_dat_valid),
    .ch_dat_ready    (ch1_dat_ready),
    .ch_dat          (ch1_dat),
    .ch_dat_last     (ch1_dat_last),
    .ch_sts_valid    (ch1_sts_valid),
    .ch_sts          (ch1_sts)
  );

  osp_chan u_chan2 (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out        (chan_scan_out[2*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .dsc_valid       (dsc_valid[2]),
    .dsc_data        (dsc_data),
    .dsc_accept      (dsc_accept[2]),
    .dsc_defer       (dsc_defer[2]),
    .dsc_freed       (dsc_freed[2]),
    .din_valid       (beat_valid[2]),
    .din_data        (beat_data),
    .din_last        (beat_last),
    .dreq_valid      (dreq_valid[2]),
    .dreq_ready      (dreq_ready[2]),
    .dreq_data       (dreq_data[2]),
    .ret_valid       (ret_valid[2]),
    .ret_kind        (ret_kind[2]),
    .ret_entry       (ret_entry[2]),
    .ret_data        (ret_data[2]),
    .ret_free_valid  (ret_free_valid[2]),
    .ret_free_entry  (ret_free_entry),
    .ret_free_reject (ret_free_reject),
    .cfg_valid       (cfg_valid[2]),
    .cfg_data        (cfg_data[2]),
    .cfg_ack         (cfg_ack[2]),
    .stat_open       (stat_open[2]),
    .stat_entries    (stat_entries[2]),
    .ch_cmd_valid    (ch2_cmd_valid),
    .ch_cmd_ready    (ch2_cmd_ready),
    .ch_cmd          (ch2_cmd),
    .ch_dat_valid    (ch2_dat_valid),
    .ch_dat_ready    (ch2_dat_ready),
    .ch_dat          (ch2_dat),
    .ch_dat_last     (ch2_dat_last),
    .ch_sts_valid    (ch2_sts_valid),
    .ch_sts          (ch2_sts)
  );

  osp_chan u_chan3 (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .scan_out        (chan_scan_out[3*CHAN_SCAN_CHAINS +: CHAN_SCAN_CHAINS]),
    .dsc_valid       (dsc_valid[3]),
    .dsc_data        (dsc_data),
    .dsc_accept      (dsc_accept[3]),
    .dsc_defer       (dsc_defer[3]),
    .dsc_freed       (dsc_freed[3]),
    .din_valid       (beat_valid[3]),
    .din_data        (beat_data),
    .din_last        (beat_last),
    .dreq_valid      (dreq_valid[3]),
    .dreq_ready      (dreq_ready[3]),
    .dreq_data       (dreq_data[3]),
    .ret_valid       (ret_valid[3]),
    .ret_kind        (ret_kind[3]),
    .ret_entry       (ret_entry[3]),
    .ret_data        (ret_data[3]),
    .ret_free_valid  (ret_free_valid[3]),
    .ret_free_entry  (ret_free_entry),
    .ret_free_reject (ret_free_reject),
    .cfg_valid       (cfg_valid[3]),
    .cfg_data        (cfg_data[3]),
    .cfg_ack         (cfg_ack[3]),
    .stat_open       (stat_open[3]),
    .stat_entries    (stat_entries[3]),
    .ch_cmd_valid    (ch3_cmd_valid),
    .ch_cmd_ready    (ch3_cmd_ready),
    .ch_cmd          (ch3_cmd),
    .ch_dat_valid    (ch3_dat_valid),
    .ch_dat_ready    (ch3_dat_ready),
    .ch_dat          (ch3_dat),
    .ch_dat_last     (ch3_dat_last),
    .ch_sts_valid    (ch3_sts_valid),
    .ch_sts          (ch3_sts)
  );

  // Scan chains are stitched by the flow. The partitions' chains pass through,
  // and the top's own chains are tied off until then.
  assign scan_out = {OWN_SCAN_CHAINS'(0), chan_scan_out};
  assign unused_scan = ^scan_in[TOP_SCAN_CHAINS-1 -: OWN_SCAN_CHAINS];

endmodule
