// Partition bench on the ports of osp_chan alone: offers, answers,
// configuration loads and retention events around resets, with the edge
// checks on every port
module osp_chan_edge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import osp_pkg::*;
  import osp_ref_pkg::*;

  real          period_ns = 1.25;
  logic         clk = 0;
  logic         rst_n = 0;

  logic         dsc_valid = 0;
  logic [63:0]  dsc_data = 0;
  logic         dsc_accept;
  logic         dsc_defer;
  logic         dsc_freed;
  logic         dreq_valid;
  logic [31:0]  dreq_data;
  logic         ret_valid;
  logic [2:0]   ret_kind;
  logic [4:0]   ret_entry;
  logic [63:0]  ret_data;
  logic         ret_free_valid = 0;
  logic [4:0]   ret_free_entry = 0;
  logic         ret_free_reject = 0;
  logic         cfg_valid = 0;
  logic [1:0]   cfg_data = 0;
  logic         cfg_ack;
  logic [5:0]   stat_open;
  logic [5:0]   stat_entries;
  logic         ch_cmd_valid;
  logic [47:0]  ch_cmd;
  logic         ch_dat_valid;
  logic [31:0]  ch_dat;
  logic         ch_dat_last;
  logic         ch_sts_valid = 0;
  logic [15:0]  ch_sts = 0;
  logic [3:0]   scan_out;

  osp_chan dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .dsc_valid      (dsc_valid),
    .dsc_data       (dsc_data),
    .dsc_accept     (dsc_accept),
    .dsc_defer      (dsc_defer),
    .dsc_freed      (dsc_freed),
    .din_valid      (1'b0),
    .din_data       (128'd0),
    .din_last       (1'b0),
    .dreq_valid     (dreq_valid),
    .dreq_ready     (1'b1),
    .dreq_data      (dreq_data),
    .ret_valid      (ret_valid),
    .ret_kind       (ret_kind),
    .ret_entry      (ret_entry),
    .ret_data       (ret_data),
    .ret_free_valid (ret_free_valid),
    .ret_free_entry (ret_free_entry),
    .ret_free_reject(ret_free_reject),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .stat_open      (stat_open),
    .stat_entries   (stat_entries),
    .ch_cmd_valid   (ch_cmd_valid),
    .ch_cmd_ready   (1'b1),
    .ch_cmd         (ch_cmd),
    .ch_dat_valid   (ch_dat_valid),
    .ch_dat_ready   (1'b1),
    .ch_dat         (ch_dat),
    .ch_dat_last    (ch_dat_last),
    .ch_sts_valid   (ch_sts_valid),
    .ch_sts         (ch_sts)
  );

  osp_chan_checks u_checks (
    .clk             (clk),
    .rst_n           (rst_n),
    .dsc_valid       (dsc_valid),
    .dsc_accept      (dsc_accept),
    .dsc_defer       (dsc_defer),
    .dsc_freed       (dsc_freed),
    .ret_valid       (ret_valid),
    .ret_kind        (ret_kind),
    .ret_entry       (ret_entry),
    .ret_free_valid  (ret_free_valid),
    .ret_free_entry  (ret_free_entry),
    .ret_free_reject (ret_free_reject)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // the top's side of the retention events: reject credits come back a few
  // cycles after each reject, and an entry once it has been verified
  int           credit_delay [$];
  bit [4:0]     verified_entry [$];
  int           rejects = 0;
  logic [17:0]  last_reject;
  int           written = -1;
  bit           saw_later = 0;
  bit           saw_verified = 0;

  always @(posedge clk) begin
    ret_free_valid <= 0;
    ret_free_reject <= 0;
    if (rst_n !== 1'b1) begin
      credit_delay.delete();
      verified_entry.delete();
    end else begin
      if (ret_valid === 1'b1) begin
        case (ret_kind)
          RET_REJECT: begin
            rejects++;
            last_reject = ret_data[17:0];
            credit_delay.push_back(6);
          end
          RET_WRITE_TLC, RET_WRITE_QLC: written = ret_entry;
          RET_LATER: saw_later = 1;
          RET_VERIFIED: begin
            saw_verified = 1;
            verified_entry.push_back(ret_entry);
          end
          default: ;
        endcase
      end
      foreach (credit_delay[i]) credit_delay[i]--;
      if (credit_delay.size() > 0 && credit_delay[0] <= 0) begin
        void'(credit_delay.pop_front());
        ret_free_valid <= 1;
        ret_free_reject <= 1;
      end else if (verified_entry.size() > 0 && saw_later) begin
        ret_free_valid <= 1;
        ret_free_entry <= verified_entry.pop_front();
      end
    end
  end

  // commands taken, for the statuses that answer them
  int confirms = 0;
  int verifies = 0;
  int commands = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && ch_cmd_valid === 1'b1) begin
      commands++;
      if (ch_cmd[47:44] == OP_PROGRAM_CONFIRM) confirms++;
      if (ch_cmd[47:44] == OP_READ_VERIFY) verifies++;
    end
  end

  // acknowledges and freed pulses, and no acknowledge from a partition in reset
  int acks = 0;
  int freed = 0;
  int reset_low = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) reset_low++;
    else reset_low = 0;
    if (reset_low >= 3 && cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b in reset", cfg_ack));
    if (reset_low == 0) begin
      if ($isunknown(cfg_ack)) fail("unknown cfg_ack");
      if (cfg_ack === 1'b1) acks++;
      if (dsc_freed === 1'b1) freed++;
    end
  end

  function automatic logic [63:0] descriptor(int handle, int block, int bitpage, bit qlc, bit last);
    logic [63:0] d = '0;
    d[15:0] = 16'(handle);
    d[17:16] = 2'(bitpage);
    d[37:26] = 12'(block);
    d[39 +: 3] = 3'd2;
    d[48] = qlc;
    d[49] = last;
    return d;
  endfunction

  function automatic string answer(logic accepted);
    return accepted ? "accept" : "defer";
  endfunction

  // one offer, answered within a few cycles
  task automatic offer(logic [63:0] d, bit accepted, string what);
    int waited = 0;
    @(posedge clk);
    #0.1;
    dsc_valid = 1;
    dsc_data = d;
    @(posedge clk);
    #0.1;
    dsc_valid = 0;
    while (dsc_accept !== 1'b1 && dsc_defer !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 40) fail($sformatf("%s: no answer", what));
    else if (dsc_accept !== accepted) fail($sformatf("%s: %s, expected %s", what, answer(dsc_accept), answer(accepted)));
    repeat (2) @(posedge clk);
  endtask

  task automatic status(bit verify);
    @(posedge clk);
    #0.1;
    ch_sts_valid = 1;
    ch_sts = {10'd0, 1'b0, verify, 1'b0, 3'd2};
    @(posedge clk);
    #0.1;
    ch_sts_valid = 0;
  endtask

  // A configuration load as the top sends it, with cfg_valid and cfg_data
  // held until cfg_ack. Every load here follows a reset, so it changes the
  // configuration and must raise the freed pulse, which lets the gather
  // offer the deferred descriptors again.
  task automatic load_config(logic [1:0] value, string what);
    int waited = 0;
    int acks_before;
    int freed_before;
    @(posedge clk);
    #0.1;
    cfg_valid = 1;
    cfg_data = value;
    acks_before = acks;
    freed_before = freed;
    while (cfg_ack !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    #0.1;
    cfg_valid = 0;
    if (waited >= 40) fail($sformatf("%s: load of %h not acknowledged", what, value));
    repeat (12) @(posedge clk);
    if (acks - acks_before != 1) fail($sformatf("%s: %0d acknowledges for one load", what, acks - acks_before));
    if (freed == freed_before) fail($sformatf("%s: no freed pulse after the load of %h", what, value));
  endtask

  // offers that must all be deferred, with no command and no slot taken
  task automatic offer_deferred(int handle, int block, int pages, string what);
    int commands_before = commands;
    int freed_before = freed;
    for (int bp = 0; bp < pages; bp++)
      offer(descriptor(handle + bp, block, bp, 0, 1), 0, $sformatf("%s, bit-page %0d", what, bp));
    repeat (20) @(posedge clk);
    if (commands != commands_before) fail($sformatf("%s: %0d commands before the first load", what, commands - commands_before));
    if (stat_open !== 6'd0) fail($sformatf("%s: %0d open slots before the first load", what, stat_open));
    if (freed != freed_before) fail($sformatf("%s: %0d freed pulses with nothing freed", what, freed - freed_before));
  endtask

  task automatic reset_for(int n);
    @(posedge clk);
    #0.1;
    rst_n = 0;
    repeat (n) @(posedge clk);
    #0.1;
    rst_n = 1;
    repeat (4) @(posedge clk);
  endtask

  initial begin : main
    int limit;
    bit loaded = 0;
    $display("bench: partition edge, clk period %0.3f ns", period_ns);
    reset_for(10);

    // The channel stays disabled until its first load, so a whole wordline
    // offered in the first cycles after reset is deferred.
    offer_deferred(11, 5, 3, "before the first load");
    repeat (10) @(posedge clk);
    load_config(2'h3, "first load");

    // a wordline with a duplicate and a TLC bit-page 3 among its pages
    offer(descriptor(11, 5, 0, 0, 1), 1, "bit-page 0");
    offer(descriptor(12, 5, 1, 0, 1), 1, "bit-page 1");
    offer(descriptor(13, 5, 0, 0, 0), 1, "duplicate of bit-page 0");
    offer(descriptor(14, 5, 3, 0, 0), 1, "TLC bit-page 3");
    repeat (20) @(posedge clk);
    if (rejects != 2 || last_reject != {2'd3, 16'd14})
      fail($sformatf("%0d reject events, the last %h", rejects, last_reject));
    offer(descriptor(15, 5, 2, 0, 1), 1, "bit-page 2");

    // the wordline programs and is verified; its entry comes back
    for (limit = 0; confirms == 0 && limit < 2000; limit++) @(posedge clk);
    if (confirms == 0) fail("no program-confirm");
    repeat (50) @(posedge clk);
    status(0);
    for (limit = 0; verifies == 0 && limit < 200; limit++) @(posedge clk);
    if (verifies == 0) fail("no read-verify");
    repeat (50) @(posedge clk);
    status(1);
    repeat (50) @(posedge clk);
    if (!saw_verified || written < 0) fail("the wordline's entry was not written and verified");
    if (stat_entries !== 6'd0) fail($sformatf("%0d entries in use after the return", stat_entries));

    // a reset with an offer on its way, then offers in its first cycles
    @(posedge clk);
    #0.1;
    dsc_valid = 1;
    dsc_data = descriptor(21, 6, 0, 0, 1);
    @(posedge clk);
    #0.1;
    dsc_valid = 0;
    reset_for(2);
    offer_deferred(22, 6, 1, "after the reset");
    load_config(2'h3, "load after the reset");
    offer(descriptor(22, 6, 0, 0, 1), 1, "bit-page 0 after the reset");

    // cfg_valid raised as the reset starts and held through it, so the load
    // lands in the first cycle after it and the next offer is taken
    fork
      begin
        load_config(2'h3, "load held through the second reset");
        loaded = 1;
      end
    join_none
    reset_for(6);
    offer(descriptor(23, 6, 1, 0, 1), 1, "bit-page 1 after the second reset");
    while (!loaded) @(posedge clk);
    repeat (100) @(posedge clk);

    $display("bench: partition edge, %0d cycles, %0d reject events", cyc, rejects);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    fail("watchdog");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
