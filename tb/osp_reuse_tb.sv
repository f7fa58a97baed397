// Record pool turnover and release timing, on the ports of moshi_osp
module osp_reuse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import osp_pkg::*;
  import osp_ref_pkg::*;

  localparam longint STUCK_CYCLES = 20000;
  localparam int     RELEASE_LATENCY = 5;

  // clocks and resets
  real  period_ns = 1.111;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // ports
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic [3:0]   ch_cmd_valid;
  logic [3:0]   ch_cmd_ready;
  logic [47:0]  ch_cmd [4];
  logic [3:0]   ch_dat_valid;
  logic [3:0]   ch_dat_ready;
  logic [31:0]  ch_dat [4];
  logic [3:0]   ch_dat_last;
  logic [3:0]   ch_sts_valid;
  logic [15:0]  ch_sts [4];
  logic         din_valid;
  logic         din_ready;
  logic [127:0] din_data;
  logic [1:0]   din_chan;
  logic         din_last;
  logic         din_req_valid;
  logic         din_req_ready;
  logic [31:0]  din_req;
  logic         rel_valid;
  logic         rel_ready;
  logic [31:0]  rel_data;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [20:0]  scan_out;

  moshi_osp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .ch0_cmd_valid (ch_cmd_valid[0]),
    .ch0_cmd_ready (ch_cmd_ready[0]),
    .ch0_cmd       (ch_cmd[0]),
    .ch0_dat_valid (ch_dat_valid[0]),
    .ch0_dat_ready (ch_dat_ready[0]),
    .ch0_dat       (ch_dat[0]),
    .ch0_dat_last  (ch_dat_last[0]),
    .ch0_sts_valid (ch_sts_valid[0]),
    .ch0_sts       (ch_sts[0]),
    .ch1_cmd_valid (ch_cmd_valid[1]),
    .ch1_cmd_ready (ch_cmd_ready[1]),
    .ch1_cmd       (ch_cmd[1]),
    .ch1_dat_valid (ch_dat_valid[1]),
    .ch1_dat_ready (ch_dat_ready[1]),
    .ch1_dat       (ch_dat[1]),
    .ch1_dat_last  (ch_dat_last[1]),
    .ch1_sts_valid (ch_sts_valid[1]),
    .ch1_sts       (ch_sts[1]),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_chan      (din_chan),
    .din_last      (din_last),
    .din_req_valid (din_req_valid),
    .din_req_ready (din_req_ready),
    .din_req       (din_req),
    .ch2_cmd_valid (ch_cmd_valid[2]),
    .ch2_cmd_ready (ch_cmd_ready[2]),
    .ch2_cmd       (ch_cmd[2]),
    .ch2_dat_valid (ch_dat_valid[2]),
    .ch2_dat_ready (ch_dat_ready[2]),
    .ch2_dat       (ch_dat[2]),
    .ch2_dat_last  (ch_dat_last[2]),
    .ch2_sts_valid (ch_sts_valid[2]),
    .ch2_sts       (ch_sts[2]),
    .ch3_cmd_valid (ch_cmd_valid[3]),
    .ch3_cmd_ready (ch_cmd_ready[3]),
    .ch3_cmd       (ch_cmd[3]),
    .ch3_dat_valid (ch_dat_valid[3]),
    .ch3_dat_ready (ch_dat_ready[3]),
    .ch3_dat       (ch_dat[3]),
    .ch3_dat_last  (ch_dat_last[3]),
    .ch3_sts_valid (ch_sts_valid[3]),
    .ch3_sts       (ch_sts[3]),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // bench models
  osp_ftl u_ftl (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  osp_bufmgr u_bufmgr (
    .clk           (clk),
    .rst_n         (rst_n),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_chan      (din_chan),
    .din_last      (din_last),
    .din_req_valid (din_req_valid),
    .din_req_ready (din_req_ready),
    .din_req       (din_req),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data)
  );

  for (genvar n = 0; n < 4; n++) begin : g_fic
    osp_fic #(.CH(n)) u_fic (
      .clk       (clk),
      .rst_n     (rst_n),
      .cmd_valid (ch_cmd_valid[n]),
      .cmd_ready (ch_cmd_ready[n]),
      .cmd       (ch_cmd[n]),
      .dat_valid (ch_dat_valid[n]),
      .dat_ready (ch_dat_ready[n]),
      .dat       (ch_dat[n]),
      .dat_last  (ch_dat_last[n]),
      .sts_valid (ch_sts_valid[n]),
      .sts       (ch_sts[n])
    );
  end

  // clocks, with pclk offset from clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7183;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // clk domain in reset
  int rst_low = 0;
  int rst_high = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_low++;
      rst_high = 0;
      if (rst_low == 1) ref_model.clear();
    end else begin
      rst_high++;
      rst_low = 0;
    end
    if (rst_low >= 6 && {desc_ready, din_ready, din_req_valid, rel_valid, ch_cmd_valid, ch_dat_valid} !== '0)
      fail($sformatf("clk domain in reset drives desc_ready %b din_ready %b din_req_valid %b rel_valid %b cmd_valid %b dat_valid %b",
                     desc_ready, din_ready, din_req_valid, rel_valid, ch_cmd_valid, ch_dat_valid));
    if (rst_n === 1'b1 && rst_high > 8 && $isunknown({desc_ready, din_ready, din_req_valid, rel_valid, ch_cmd_valid, ch_dat_valid}))
      fail("unknown ready or valid out of reset");
  end

  // watchdog
  string  test = "record_pool";
  longint max_cycles = 70000;

  function automatic void report();
    $display("bench: test %s, %0d cycles, %0d descriptors taken, %0d release words, %0d breaks of the FTL bound",
             test, cyc, ref_model.accepted, ref_model.releases, ref_model.bound_breaks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
  endfunction

  always @(posedge clk) begin
    bit stop;
    stop = 0;
    if (cyc > max_cycles) begin
      fail($sformatf("run passed its limit of %0d cycles", max_cycles));
      stop = 1;
    end
    if (rst_n === 1'b1 && (ref_model.outstanding > 0 || ftl_busy) && cyc - last_progress > STUCK_CYCLES) begin
      fail($sformatf("block stuck: no transfer on any port for %0d cycles with work outstanding", STUCK_CYCLES));
      stop = 1;
    end
    if (errors > 30) stop = 1;
    if (stop) begin
      ref_model.dump();
      report();
      $finish;
    end
  end

  // APB reads
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int waited = 0;
    while (presetn !== 1'b1) @(posedge pclk);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = addr;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    if (waited >= 1000) fail($sformatf("APB read of %h never completed", addr));
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("pslverr %b on a read of %h", apb_pslverr, addr));
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // a snapshot is at most about 1 us old when read
  task automatic snapshot_wait();
    cycles(int'(1500.0 / period_ns));
  endtask

  task automatic status_expect(int ch, logic [26:0] fields, string what);
    logic [31:0] data;
    reg_read(REG_CH_STATUS + 12'(4 * ch), data);
    if (data[26:0] !== fields)
      fail($sformatf("CH%0d_STATUS %s reads %h, expected fields [26:0] %h", ch, what, data, fields));
  endtask

  function automatic logic [26:0] status_fields(int queued, int deferred, int open, int entries);
    return {6'(entries), 6'(open), 1'b0, 7'(deferred), 7'(queued)};
  endfunction

  // resets
  task automatic power_on();
    fork
      begin
        repeat (16) @(posedge clk);
        #0.31;
        rst_n = 1;
      end
      begin
        repeat (4) @(posedge pclk);
        #1.13;
        presetn = 1;
      end
    join
  endtask

  task automatic rst_assert();
    @(posedge clk);
    #0.29;
    rst_n = 0;
    reset_from.push_back(cyc);
    repeat (8) @(posedge clk);
  endtask

  task automatic rst_release();
    @(posedge clk);
    #0.29;
    rst_n = 1;
    reset_to.push_back(cyc);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // knobs
  function automatic void default_knobs();
    for (int c = 0; c < 4; c++) begin
      knob.cmd_ready_pct[c] = 100;
      knob.dat_ready_pct[c] = 100;
      knob.prog_fail_pct[c] = 0;
      knob.verify_fail_pct[c] = 0;
      knob.spurious[c] = 0;
      knob.cmd_hold[c] = 0;
      knob.cmd_limit[c] = 0;
      knob.cmd_takes[c] = 0;
      knob.setup_hold[c] = 0;
      knob.verify_hold[c] = '0;
    end
    knob.rel_ready_pct = 100;
    knob.req_ready_pct = 100;
    knob.din_gap_pct = 0;
    knob.bm_interleave = 0;
    knob.bm_latency_min = 2;
    knob.bm_latency_max = 6;
    knob.desc_gap_max = 0;
    knob.prog_min = 500;
    knob.prog_max = 1000;
    knob.verify_min = 100;
    knob.verify_max = 300;
    knob.garbage = 0;
    knob.spaced_status = 0;
    knob.bound_kept = 1;
    knob.fail_even_starts = 0;
    knob.rel_stalls = 0;
    knob.wrong_status = 0;
    knob.dat_pauses = 0;
    knob.dat_pause_cycles = 0;
    knob.reject_hold = 0;
    knob.rel_limit = 0;
    knob.rel_takes = 0;
  endfunction

  // traffic
  function automatic desc_t make_desc(int ch, int dp, int block, int wl, int bp, bit qlc, bit last);
    desc_t d = '0;
    d.handle = 16'(ref_model.new_handle());
    d.bitpage = 2'(bp);
    d.wordline = 8'(wl);
    d.block = 12'(block);
    d.plane = dp[0];
    d.die = 3'(dp >> 1);
    d.channel = 2'(ch);
    d.qlc = qlc;
    d.last = last;
    d.stream = 4'(rnd());
    return d;
  endfunction

  function automatic int dp_key(int ch, int dp, int block, int wl);
    return wl_key(ch, dp >> 1, dp % 2, block, wl);
  endfunction

  // Per-channel lists, sent in turn so that every channel's queue fills at
  // the same pace.
  desc_t lane_q [4][$];

  function automatic void push_page(int ch, int dp, int block, int wl, int bp, bit qlc, bit last);
    lane_q[ch].push_back(make_desc(ch, dp, block, wl, bp, qlc, last));
  endfunction

  function automatic void push_lanes();
    bit more = 1;
    while (more) begin
      more = 0;
      for (int c = 0; c < 4; c++) begin
        if (lane_q[c].size() > 0) begin
          ftl_q.push_back(lane_q[c].pop_front());
          more = 1;
        end
      end
    end
  endfunction

  task automatic wait_sent();
    while (ftl_q.size() > 0 || ftl_busy) @(posedge clk);
  endtask

  // waits on the falling edge, after the models have acted on the rising one
  task automatic wait_state(int key, wl_state_e state, int limit, output bit ok);
    longint start = cyc;
    ok = 0;
    while (!ok && cyc - start < limit) begin
      @(negedge clk);
      ok = ref_model.wls.exists(key) && ref_model.wls[key].state >= state;
    end
    if (!ok) fail($sformatf("%s not %s after %0d cycles", key_name(key), state.name(), limit));
  endtask

  task automatic wait_until_quiet(int limit, string what);
    longint start = cyc;
    bit     quiet = 0;
    while (!quiet && cyc - start < limit) begin
      @(posedge clk);
      quiet = ref_model.outstanding == 0 && ftl_q.size() == 0 && !ftl_busy && bm_idle;
      for (int c = 0; c < 4; c++) if (!fic_idle[c]) quiet = 0;
    end
    if (!quiet) begin
      fail($sformatf("%s: block not quiet after %0d cycles", what, limit));
      ref_model.dump();
    end
  endtask

  // Port records: descriptors taken by channel, the first offer of each
  // command and of each wordline's first release word, and what reaches the
  // ports after a reset.
  int     pages_taken [4];
  longint setup_first [int];
  longint setup_last [int];
  longint confirm_first [int];
  bit     offer_waiting [4];
  longint release_first [int];
  bit     rel_pending = 0;
  longint since_reset_commands = 0;
  longint since_reset_requests = 0;
  int     latency_count = 0;
  int     latency_max = 0;
  bit     latency_judged [int];

  function automatic void judge_latency(int key, longint latency);
    latency_judged[key] = 1;
    latency_count++;
    if (latency > latency_max) latency_max = int'(latency);
    if (latency != RELEASE_LATENCY)
      fail($sformatf("release latency of %s is %0d cycles from its verify status at cycle %0d, expected %0d",
                     key_name(key), latency, ref_model.wls[key].eligible_cyc, RELEASE_LATENCY));
  endfunction

  function automatic void release_offered(logic [31:0] data);
    int h = int'(data[15:0]);
    int key;
    if (!ref_model.held.exists(h) || ref_model.held[h].reject) return;
    key = ref_model.held[h].key;
    if (release_first.exists(key)) return;
    release_first[key] = cyc;
    if (ref_model.wls.exists(key) && ref_model.wls[key].timed && ref_model.wls[key].eligible)
      judge_latency(key, cyc - ref_model.wls[key].eligible_cyc);
  endfunction

  // Every wordline that the reference model found uncontended must have
  // been judged; one whose release came before its verify status is judged
  // here. Runs before each reset, which clears the model.
  function automatic void sweep_latencies();
    foreach (ref_model.wls[k]) begin
      wl_rec w = ref_model.wls[k];
      if (!w.timed || latency_judged.exists(k)) continue;
      if (!release_first.exists(k)) fail($sformatf("no release word of %s after its verify status at cycle %0d", key_name(k), w.eligible_cyc));
      else judge_latency(k, release_first[k] - w.eligible_cyc);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rel_pending = 0;
      for (int c = 0; c < 4; c++) offer_waiting[c] = 0;
    end else begin
      if (desc_valid === 1'b1 && desc_ready === 1'b1) pages_taken[desc_data[43:42]]++;
      if (din_req_valid === 1'b1) since_reset_requests++;

      for (int c = 0; c < 4; c++) begin
        cmd_t command;
        bit   offered;
        bit   first;
        int   key;
        command = ch_cmd[c];
        offered = ch_cmd_valid[c] === 1'b1 && !$isunknown(command);
        first = offered && !offer_waiting[c];
        if (first) begin
          since_reset_commands++;
          key = cmd_key(c, command);
          if (command.opcode == OP_PROGRAM_SETUP) begin
            if (!setup_first.exists(key)) setup_first[key] = cyc;
            if (command.bitpage == (command.qlc ? 3 : 2)) setup_last[key] = cyc;
          end
          if (command.opcode == OP_PROGRAM_CONFIRM && !confirm_first.exists(key)) confirm_first[key] = cyc;
        end
        offer_waiting[c] = offered && ch_cmd_ready[c] !== 1'b1;
      end

      if (rel_valid === 1'b1 && !$isunknown(rel_data)) begin
        if (!rel_pending) release_offered(rel_data);
        rel_pending = rel_ready !== 1'b1;
      end else begin
        rel_pending = 0;
      end
    end
  end

  // rst_n alone. The tail is queued during the reset, so that it is offered
  // in the first cycle after it.
  task automatic reset_with(string what);
    $display("%s: cycle %0d rst_n alone %s", test, cyc, what);
    rst_assert();
    push_lanes();
    rst_release();
    since_reset_commands = 0;
    since_reset_requests = 0;
  endtask

  // record_pool
  //
  // On every channel the pool fills while die-plane a is busy: wordlines 0
  // to 30 of QLC block X on a (124 records), three bit-pages of QLC wordline
  // Y on b (128 reserved) and QLC wordline Z on c, which must be deferred.
  // Once X wordline 0 leaves its slot to program, Z takes those records and
  // must program next. A TLC wordline W programs on a first, because X
  // wordline 0 would otherwise start as soon as it completes and free its
  // records long before the pool is full.
  localparam int X_WORDLINES = 31;

  int pool_dp [4][3];

  function automatic int pool_key(int ch, int which, int wl);
    return dp_key(ch, pool_dp[ch][which], 200 + 100 * which + ch, wl);
  endfunction

  function automatic int w_key(int ch);
    return dp_key(ch, pool_dp[ch][0], 100 + ch, 0);
  endfunction

  task automatic test_record_pool();
    bit ok;
    max_cycles = 68000;
    for (int c = 0; c < 4; c++) begin
      pool_dp[c][0] = 4 * c + 1;
      pool_dp[c][1] = (4 * c + 6) % 16;
      pool_dp[c][2] = (4 * c + 11) % 16;
    end

    // W holds die-plane a
    while (rst_n !== 1'b1) @(posedge clk);
    for (int c = 0; c < 4; c++)
      for (int bp = 0; bp < 3; bp++) push_page(c, pool_dp[c][0], 100 + c, 0, bp, 0, 1);
    push_lanes();
    for (int c = 0; c < 4; c++) wait_state(w_key(c), WL_CONFIRMED, 2000, ok);
    $display("record_pool: cycle %0d TLC wordline W confirmed on every channel", cyc);

    // X, Y and Z
    for (int wl = 0; wl < X_WORDLINES; wl++)
      for (int c = 0; c < 4; c++)
        for (int bp = 0; bp < 4; bp++) push_page(c, pool_dp[c][0], 200 + c, wl, bp, 1, 0);
    for (int c = 0; c < 4; c++) begin
      for (int bp = 0; bp < 3; bp++) push_page(c, pool_dp[c][1], 300 + c, 0, bp, 1, 0);
      for (int bp = 0; bp < 4; bp++) push_page(c, pool_dp[c][2], 400 + c, 0, bp, 1, 1);
    end
    push_lanes();
    wait_sent();
    $display("record_pool: cycle %0d X, Y and Z sent, %0d %0d %0d %0d bit-pages taken", cyc,
             pages_taken[0], pages_taken[1], pages_taken[2], pages_taken[3]);

    // The pool is full: Z deferred, 32 slots open, X wordline 0 still
    // waiting. The gather drains its queues well after desc_ has taken the
    // last page, so each register is polled until Z alone is queued.
    for (int c = 0; c < 4; c++) begin
      logic [31:0] data;
      longint      start = cyc;
      do begin
        cycles(200);
        reg_read(REG_CH_STATUS + 12'(4 * c), data);
      end while (data[13:0] != {7'd4, 7'd4} && cyc - start < 8000);
      if (data[26:0] !== status_fields(4, 4, X_WORDLINES + 1, ref_model.retained(c)))
        fail($sformatf("CH%0d_STATUS with the records all reserved reads %h, expected fields [26:0] %h", c, data,
                       status_fields(4, 4, X_WORDLINES + 1, ref_model.retained(c))));
    end
    for (int c = 0; c < 4; c++) begin
      int key = pool_key(c, 0, 0);
      if (!ref_model.wls.exists(key) || ref_model.wls[key].state != WL_COMPLETE)
        fail($sformatf("%s left its slot before the pool was full", key_name(key)));
      if (setup_first.exists(pool_key(c, 2, 0)))
        fail($sformatf("%s started while the pool was full", key_name(pool_key(c, 2, 0))));
    end
    $display("record_pool: cycle %0d pool full on every channel, Z deferred", cyc);

    // X wordline 0 leaves its slot, and Z follows at once
    for (int c = 0; c < 4; c++) wait_state(pool_key(c, 0, 0), WL_SETUP, 20000, ok);
    for (int c = 0; c < 4; c++) begin
      int     x0 = pool_key(c, 0, 0);
      int     z = pool_key(c, 2, 0);
      longint start = cyc;
      while (!(setup_last.exists(x0) && confirm_first.exists(z)) && cyc - start < 2000) @(negedge clk);
      if (!setup_last.exists(x0) || !confirm_first.exists(z)) begin
        fail($sformatf("%s not confirmed within 2000 cycles of %s starting", key_name(z), key_name(x0)));
        continue;
      end
      if (setup_first[z] <= setup_last[x0])
        fail($sformatf("%s offered a program-setup at cycle %0d, before %s left its slot at cycle %0d",
                       key_name(z), setup_first[z], key_name(x0), setup_last[x0]));
      if (confirm_first[z] - setup_last[x0] > 500)
        fail($sformatf("%s confirmed %0d cycles after %s left its slot", key_name(z), confirm_first[z] - setup_last[x0], key_name(x0)));
      if (ref_model.start_index.exists(x0) && ref_model.start_index.exists(z) && ref_model.start_index[z] != ref_model.start_index[x0] + 1)
        fail($sformatf("%s was not the next wordline started after %s", key_name(z), key_name(x0)));
      $display("record_pool: channel %0d X wordline 0 left its slot at cycle %0d, Z first setup %0d and confirm %0d cycles later",
               c, setup_last[x0], setup_first[z] - setup_last[x0], confirm_first[z] - setup_last[x0]);
    end

    // Z programmed, verified and released
    for (int c = 0; c < 4; c++) wait_state(pool_key(c, 2, 0), WL_DONE, 40000, ok);
    $display("record_pool: cycle %0d Z released on every channel", cyc);
    for (int c = 0; c < 4; c++) begin
      $display("record_pool: channel %0d took %0d bit-pages before the reset", c, pages_taken[c]);
      if (pages_taken[c] <= RECORDS) fail($sformatf("channel %0d took only %0d bit-pages, not more than the %0d records", c, pages_taken[c], RECORDS));
    end
    if (ref_model.bound_breaks != 0) fail($sformatf("%0d breaks of the FTL bound", ref_model.bound_breaks));

    // rst_n alone drops X and Y; a TLC bit-page 3 after it is rejected
    for (int c = 0; c < 4; c++) push_page(c, pool_dp[c][1], 500 + c, 0, 3, 0, 1);
    reset_with("with X and Y open");
    wait_until_quiet(4000, "record_pool after the reset");
    cycles(3000);
    snapshot_wait();
    for (int c = 0; c < 4; c++) status_expect(c, 0, "after the reset");
    if (since_reset_commands != 0 || since_reset_requests != 0)
      fail($sformatf("%0d commands and %0d data requests offered after the reset", since_reset_commands, since_reset_requests));
    for (int c = 0; c < 4; c++) if (!fic_idle[c]) fail($sformatf("FIC %0d not idle after the reset", c));
    $display("record_pool: cycle %0d quiet after the reset, %0d handles abandoned by it", cyc, ref_model.abandoned.size());
  endtask

  // verify_wait
  //
  // Wordlines with the last flag, so that each is verified right after its
  // own program status, with long verifies and short programs. While the
  // read-verify of a chosen wordline is in flight, every one of its
  // bit-pages is sent again with a new handle and must be rejected. The
  // statuses are spaced so that most releases are uncontended, and each
  // uncontended release is timed at rel_.
  int duplicates_running = 0;
  int duplicates_done = 0;

  task automatic duplicate_pages(int key);
    int     copies [$];
    int     pages;
    bit     ok;
    longint start;
    wait_state(key, WL_VERIFYING, 40000, ok);
    if (ok && ref_model.wls[key].state != WL_VERIFYING) begin
      fail($sformatf("%s passed its read-verify before the bench saw it", key_name(key)));
      ok = 0;
    end
    if (ok) begin
      pages = ref_model.wls[key].pages;
      for (int bp = 0; bp < pages; bp++) begin
        desc_t copy = ref_model.held[ref_model.wls[key].handles[bp]].d;
        copy.handle = 16'(ref_model.new_handle());
        copy.stream = 4'(rnd());
        copies.push_back(int'(copy.handle));
        ftl_q.push_back(copy);
      end
      start = cyc;
      while (cyc - start < 2000) begin
        bit back = 1;
        @(negedge clk);
        foreach (copies[i]) if (!ref_model.held.exists(copies[i]) || !ref_model.held[copies[i]].released) back = 0;
        if (back) break;
      end
      foreach (copies[i])
        if (!ref_model.held.exists(copies[i]) || !ref_model.held[copies[i]].released)
          fail($sformatf("duplicate handle %0d of %s not released within 2000 cycles", copies[i], key_name(key)));
      if (ref_model.wls[key].state != WL_VERIFYING)
        fail($sformatf("%s left its read-verify before its duplicates were rejected", key_name(key)));
      else duplicates_done++;
    end
    duplicates_running--;
  endtask

  task automatic duplicate_all(int keys [$]);
    foreach (keys[i]) begin
      duplicates_running++;
      fork
        automatic int key = keys[i];
        duplicate_pages(key);
      join_none
    end
  endtask

  task automatic wait_duplicates();
    while (duplicates_running > 0) @(posedge clk);
  endtask

  task automatic test_verify_wait();
    int keys [$];
    int first [$];
    bit ok;
    max_cycles = 62000;
    knob.verify_min = 2000;
    knob.verify_max = 2500;
    knob.prog_min = 100;
    knob.prog_max = 200;
    knob.spaced_status = 1;

    // A TLC and a QLC wordline on every channel. The TLC ones program first
    // and get no duplicates, so that their releases are timed before any
    // reject has passed through the scoreboard; the QLC ones of channels 0
    // and 2 get them.
    while (rst_n !== 1'b1) @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      int dp = (3 * c + 2) % 16;
      for (int bp = 0; bp < 3; bp++) push_page(c, dp, 600 + c, 0, bp, 0, 1);
      first.push_back(dp_key(c, dp, 600 + c, 0));
    end
    push_lanes();
    foreach (first[c]) wait_state(first[c], WL_CONFIRMED, 2000, ok);
    for (int c = 0; c < 4; c++) begin
      int dp = (3 * c + 9) % 16;
      for (int bp = 0; bp < 4; bp++) push_page(c, dp, 700 + c, 0, bp, 1, 1);
      if (c % 2 == 0) keys.push_back(dp_key(c, dp, 700 + c, 0));
    end
    push_lanes();
    duplicate_all(keys);
    $display("verify_wait: cycle %0d a TLC and a QLC wordline sent on every channel", cyc);
    wait_duplicates();
    wait_until_quiet(20000, "verify_wait first part");
    sweep_latencies();
    $display("verify_wait: cycle %0d all released, %0d releases timed", cyc, latency_count);

    // after rst_n alone, the first wordline of every channel gets duplicates
    keys.delete();
    for (int c = 0; c < 4; c++) begin
      int dp = (3 * c + 13) % 16;
      for (int bp = 0; bp < 4; bp++) push_page(c, dp, 800 + c, 0, bp, 1, 1);
      keys.push_back(dp_key(c, dp, 800 + c, 0));
    end
    reset_with("ahead of a QLC wordline on every channel");
    duplicate_all(keys);
    wait_duplicates();
    wait_until_quiet(25000, "verify_wait second part");
    for (int c = 0; c < 4; c++)
      if (ref_model.start_order[c].size() == 0 || ref_model.start_order[c][0] != keys[c])
        fail($sformatf("channel %0d did not program %s first after the reset", c, key_name(keys[c])));
    sweep_latencies();

    $display("verify_wait: %0d wordlines with all duplicates rejected during their read-verify, %0d releases timed",
             duplicates_done, latency_count);
    $display("verify_wait: largest uncontended release latency %0d cycles", latency_max);
    if (duplicates_done < 6) fail($sformatf("only %0d of 6 wordlines had their duplicates rejected during their read-verify", duplicates_done));
    if (latency_count < 8) fail($sformatf("only %0d uncontended releases timed, at least 8 needed", latency_count));
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    seed_rng(1);
    default_knobs();
    ref_model = new();
    fork
      power_on();
    join_none
    $display("bench: test %s, clk period %0.3f ns, %0d slots and %0d records a channel", test, period_ns, SLOTS, RECORDS);
    case (test)
      "record_pool": test_record_pool();
      "verify_wait": test_verify_wait();
      default: fail($sformatf("unknown test %s", test));
    endcase
    report();
    $finish;
  end

endmodule
