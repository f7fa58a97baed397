// Moshi-OSP top-level testbench
module osp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import osp_pkg::*;
  import osp_ref_pkg::*;

  localparam longint STUCK_CYCLES = 20000;

  // clocks and resets
  real  period_ns = 1.25;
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

  // clocks: pclk runs at 10 ns with an offset that never lines up with clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7183;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cyc <= cyc + 1;

  // clk domain in reset: every ready and valid low. The two cycles after
  // rst_n rises are checked only after a pulse long enough to have reached
  // the block.
  int rst_low = 0;
  int rst_high = 0;
  int rst_last_low = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_low++;
      rst_high = 0;
      if (rst_low == 1) ref_model.clear();
    end else begin
      if (rst_low > 0) rst_last_low = rst_low;
      rst_high++;
      rst_low = 0;
    end
    if (rst_low >= 6 || (rst_n === 1'b1 && rst_high <= 2 && rst_last_low >= 6)) begin
      if ({desc_ready, din_ready, din_req_valid, rel_valid, ch_cmd_valid, ch_dat_valid} !== '0)
        fail($sformatf("clk domain in reset drives desc_ready %b din_ready %b din_req_valid %b rel_valid %b cmd_valid %b dat_valid %b",
                       desc_ready, din_ready, din_req_valid, rel_valid, ch_cmd_valid, ch_dat_valid));
    end
    if (rst_n === 1'b1 && rst_high > 8) begin
      if ($isunknown({desc_ready, din_req_valid, rel_valid, ch_cmd_valid, ch_dat_valid}))
        fail("unknown ready or valid out of reset");
      if (din_ready !== 1'b1) fail($sformatf("din_ready is %b out of reset", din_ready));
    end
  end

  // pclk domain in reset: apb_pready low, and high otherwise
  int prst_low = 0;
  int prst_high = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      prst_low++;
      prst_high = 0;
    end else begin
      prst_high++;
      prst_low = 0;
    end
    if ((prst_low >= 6 || (presetn === 1'b1 && prst_high <= 2)) && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b while presetn is in reset", apb_pready));
    if (presetn === 1'b1 && prst_high > 8 && apb_pready !== 1'b1)
      fail($sformatf("apb_pready is %b out of reset", apb_pready));
  end

  // watchdog
  string  test = "workload";
  longint max_cycles = 1000000;

  function automatic void report();
    $display("bench: test %s, %0d cycles, %0d descriptors taken, %0d release words, %0d resets after power-on, %0d breaks of the FTL bound",
             test, cyc, ref_model.accepted, ref_model.releases, reset_from.size(), ref_model.bound_breaks);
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
      $display("  ports: desc_valid %b desc_ready %b din_req_valid %b rel_valid %b rel_ready %b cmd_valid %b dat_valid %b",
               desc_valid, desc_ready, din_req_valid, rel_valid, rel_ready, ch_cmd_valid, ch_dat_valid);
      ref_model.dump();
      report();
      $finish;
    end
  end

  // APB master
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    int waited = 0;
    while (presetn !== 1'b1) @(posedge pclk);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    if (waited >= 1000) fail($sformatf("APB access to %h never completed", addr));
    rdata = apb_prdata;
    err = apb_pslverr;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb(0, addr, 0, data, err);
    if (err !== 1'b0) fail($sformatf("pslverr %b on a read of %h", err, addr));
    if ($isunknown(data)) fail($sformatf("read of %h returned %h", addr, data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        err;
    apb(1, addr, data, unused, err);
    if (err !== 1'b0) fail($sformatf("pslverr %b on a write of %h", err, addr));
  endtask

  task automatic reg_unmapped(input logic [11:0] addr, input bit write);
    logic [31:0] data;
    logic        err;
    apb(write, addr, 32'hffff_ffff, data, err);
    if (err !== 1'b1) fail($sformatf("no pslverr on %s of unmapped %h", write ? "a write" : "a read", addr));
    if (!write && data !== 0) fail($sformatf("unmapped %h reads %h", addr, data));
  endtask

  function automatic logic [11:0] reg_addr(logic [11:0] base, int ch);
    return base + 12'(4 * ch);
  endfunction

  // resets in mid-run
  int rst_pulses = 0;

  task automatic rst_assert();
    rst_pulses++;
    @(posedge clk);
    #0.29;
    rst_n = 0;
    reset_from.push_back(cyc);
    repeat (3) @(posedge clk);
  endtask

  task automatic rst_release();
    @(posedge clk);
    #0.29;
    rst_n = 1;
    reset_to.push_back(cyc);
  endtask

  // rst_n low for a single clk edge while release words wait at rel_ with
  // rel_ready low; none of them may come out after the block's reset
  task automatic rst_blip();
    bit waiting = 0;
    knob.rel_ready_pct = 0;
    while (!waiting) begin
      repeat (8) @(posedge clk);
      waiting = rel_valid === 1'b1 && ftl_q.size() == 0 && !ftl_busy;
    end
    cycles(20);
    $display("%s: cycle %0d rst_n low for one cycle while a release waits", test, cyc);
    @(posedge clk);
    #0.29;
    rst_n = 0;
    reset_from.push_back(cyc);
    @(posedge clk);
    #0.29;
    rst_n = 1;
    reset_to.push_back(cyc);
    knob.rel_ready_pct = 100;
    cycles(12);
  endtask

  task automatic preset_pulse(int n);
    #2.917;
    presetn = 0;
    reset_from.push_back(cyc);
    repeat (n) @(posedge pclk);
    #4.41;
    presetn = 1;
    reset_to.push_back(cyc);
  endtask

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

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // traffic
  int next_block = 1000;
  int lanes_running = 0;
  bit stop_feed = 0;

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
    if (knob.garbage) d.reserved = 14'(rnd());
    return d;
  endfunction

  function automatic void shuffle_descs(ref desc_t q [$]);
    for (int i = q.size() - 1; i > 0; i--) begin
      int    j = range(0, i);
      desc_t t = q[i];
      q[i] = q[j];
      q[j] = t;
    end
  endfunction

  // one wordline; the last flag on a random non-empty subset of its descriptors,
  // and maybe one descriptor to be rejected, which returns its position
  function automatic int build_wl(ref desc_t q [$], input int ch, input int dp, input int block, input int wl,
                                  input bit qlc, input bit last, input bit shuffle, input int reject_pct);
    desc_t page [$];
    int    n = qlc ? 4 : 3;
    int    marked = range(0, n - 1);
    int    at = -1;
    for (int bp = 0; bp < n; bp++) page.push_back(make_desc(ch, dp, block, wl, bp, qlc, last && (bp == marked || chance(50))));
    if (shuffle) shuffle_descs(page);
    if (chance(reject_pct)) begin
      desc_t bad;
      at = range(1, n - 1);
      bad = page[range(0, at - 1)];
      bad.handle = 16'(ref_model.new_handle());
      bad.last = chance(50);
      case (range(0, qlc ? 1 : 2))
        0: ;
        1: begin
          bad.qlc = !qlc;
          bad.bitpage = 2'(range(0, 3));
        end
        default: bad.bitpage = 3;
      endcase
      page.insert(at, bad);
    end
    foreach (page[i]) q.push_back(page[i]);
    return at;
  endfunction

  function automatic void push_wl(int ch, int dp, int block, int wl, bit qlc, bit last, bit shuffle = 0);
    desc_t q [$];
    void'(build_wl(q, ch, dp, block, wl, qlc, last, shuffle, 0));
    foreach (q[i]) ftl_q.push_back(q[i]);
  endfunction

  // Per-channel descriptor lists, sent in turn so that every queue fills at
  // the same pace; desc_ stops for every channel once one queue is full.
  desc_t lane_q [4][$];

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

  // random blocks of one to max_wls wordlines, fed while the channel has few live wordlines
  task automatic lane(int ch, int blocks, int max_wls, int dp_lo, int dp_hi, int max_live, int reject_pct);
    lanes_running++;
    for (int b = 0; b < blocks && !stop_feed; b++) begin
      int block = next_block++;
      int dp = range(dp_lo, dp_hi);
      bit qlc = chance(50);
      int wls = range(1, max_wls);
      for (int w = 0; w < wls && !stop_feed; w++) begin
        desc_t q [$];
        int    bad;
        while (ref_model.live[ch] >= max_live && !stop_feed) @(posedge clk);
        bad = build_wl(q, ch, dp, block, w, qlc, w == wls - 1, 1, w == 0 ? reject_pct : 0);
        foreach (q[i]) begin
          if (stop_feed) break;
          // the wordline stays open until its reject is back, so the reject cannot turn into a miss
          if (bad >= 0 && i == q.size() - 1) wait_rejects(ch, q[bad].handle);
          ftl_q.push_back(q[i]);
          cycles(range(0, 8));
        end
      end
    end
    lanes_running--;
  endtask

  task automatic wait_rejects(int ch, int handle);
    while (!ref_model.held.exists(handle) && !stop_feed) @(posedge clk);
    while (ref_model.reject_q[ch].size() > 0 && !stop_feed) @(posedge clk);
  endtask

  task automatic stop_lanes();
    stop_feed = 1;
    while (lanes_running > 0) @(posedge clk);
    stop_feed = 0;
  endtask

  task automatic wait_until_quiet();
    bit quiet = 0;
    while (!quiet) begin
      @(posedge clk);
      quiet = ref_model.outstanding == 0 && ftl_q.size() == 0 && !ftl_busy && bm_idle && lanes_running == 0;
      for (int c = 0; c < 4; c++) if (!fic_idle[c]) quiet = 0;
    end
  endtask

  task automatic wait_channel_quiet(int ch);
    while (ref_model.live[ch] > 0 || !fic_idle[ch]) @(posedge clk);
  endtask

  // knobs
  function automatic void channel_knobs(int ch, int cmd_ready, int dat_ready, int fails, bit spurious);
    knob.cmd_ready_pct[ch] = cmd_ready;
    knob.dat_ready_pct[ch] = dat_ready;
    knob.prog_fail_pct[ch] = fails;
    knob.verify_fail_pct[ch] = fails;
    knob.spurious[ch] = spurious;
  endfunction

  function automatic void default_knobs();
    for (int c = 0; c < 4; c++) channel_knobs(c, 100, 100, 0, 0);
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
    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 0;
  endfunction

  function automatic void random_knobs();
    for (int c = 0; c < 4; c++) channel_knobs(c, range(50, 100), range(85, 100), 4, 1);
    knob.rel_ready_pct = range(30, 100);
    knob.req_ready_pct = range(50, 100);
    knob.din_gap_pct = range(0, 15);
    knob.bm_interleave = 1;
    knob.bm_latency_min = 1;
    knob.bm_latency_max = range(2, 60);
    knob.desc_gap_max = range(0, 10);
    knob.prog_min = range(50, 500);
    knob.prog_max = range(600, 3000);
    knob.verify_min = range(20, 200);
    knob.verify_max = range(300, 900);
    knob.garbage = 1;
    knob.rel_stalls = 1;
    $display("bench: knobs cmd_ready %0d%% dat_ready %0d%% on channel 0, rel_ready %0d%% req_ready %0d%% din gaps %0d%% latency up to %0d program %0d-%0d verify %0d-%0d",
             knob.cmd_ready_pct[0], knob.dat_ready_pct[0], knob.rel_ready_pct, knob.req_ready_pct, knob.din_gap_pct,
             knob.bm_latency_max, knob.prog_min, knob.prog_max, knob.verify_min, knob.verify_max);
  endfunction

  // end-of-run checks
  function automatic bit counter_ok(logic [31:0] value, longint events [$]);
    if (value == events.size()) return 1;
    foreach (reset_from[i]) begin
      int newest = count_after(events, reset_to[i] + 100);
      int oldest = count_after(events, reset_from[i] - 100);
      if (value >= newest && value <= oldest) return 1;
    end
    return 0;
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      reg_read(reg_addr(REG_CH_REJECTS, c), value);
      if (!counter_ok(value, ref_model.reject_events[c]))
        fail($sformatf("CH%0d_REJECTS reads %0d, expected %0d", c, value, ref_model.reject_events[c].size()));
      reg_read(reg_addr(REG_CH_FAILS, c), value);
      if (!counter_ok(value, ref_model.fail_events[c]))
        fail($sformatf("CH%0d_FAILS reads %0d, expected %0d", c, value, ref_model.fail_events[c].size()));
      reg_read(reg_addr(REG_CH_PROGRAMS, c), value);
      if (!counter_ok(value, ref_model.program_events[c]))
        fail($sformatf("CH%0d_PROGRAMS reads %0d, expected %0d", c, value, ref_model.program_events[c].size()));
      $display("bench: channel %0d: %0d rejects, %0d wordlines failed, %0d programs", c,
               ref_model.reject_events[c].size(), ref_model.fail_events[c].size(), ref_model.program_events[c].size());
    end
  endtask

  task automatic workload_figure();
    int worst = 0;
    for (int c = 0; c < 4; c++) begin
      int     n = page_first[c].size();
      int     m = 0;
      int     first_key;
      longint window;
      int     per_page;
      if (n == 0 || n != page_last[c].size() || n > page_handle[c].size()) begin
        fail($sformatf("workload: channel %0d streamed %0d pages", c, n));
        continue;
      end
      first_key = ref_model.held[page_handle[c][0]].key;
      while (m < n && ref_model.held[page_handle[c][m]].key == first_key) m++;
      if (n - m < 8) begin
        fail($sformatf("workload: channel %0d has only %0d pages after warm-up", c, n - m));
        continue;
      end
      window = page_last[c][n - 1] - page_first[c][m] + 1;
      per_page = int'((window + n - m - 1) / (n - m));
      $display("workload: channel %0d measured %0d pages after a warm-up wordline of %0d pages: %0d cycles from first to last word, %0d a page",
               c, n - m, m, window, per_page);
      if (window != longint'(n - m) * PAGE_WORDS)
        fail($sformatf("workload: channel %0d left ch_dat idle for %0d cycles between its measured pages", c, window - longint'(n - m) * PAGE_WORDS));
      if (per_page > worst) worst = per_page;
    end
    $display("FIGURE page_cycles %0d", worst);
    if (worst > PAGE_WORDS) fail($sformatf("page_cycles %0d is above the limit of %0d", worst, PAGE_WORDS));
  endtask

  task automatic latency_figure();
    $display("retention: %0d releases measured without contention", ref_model.latency_count);
    $display("FIGURE release_latency_cycles %0d", ref_model.latency_max);
    if (ref_model.latency_count < 4) fail($sformatf("only %0d uncontended releases measured", ref_model.latency_count));
    if (ref_model.latency_max > 6) fail($sformatf("release latency %0d is above the limit of 6", ref_model.latency_max));
  endtask

  task automatic finish_run();
    wait_until_quiet();
    cycles(1000);
    for (int c = 0; c < 4; c++) begin
      reg_expect(reg_addr(REG_CH_STATUS, c), 0, $sformatf("CH%0d_STATUS when idle", c));
      if (fic_pages[c] != fic_setups[c]) fail($sformatf("ch%0d streamed %0d pages for %0d program-setups", c, fic_pages[c], fic_setups[c]));
    end
    check_counters();
    if (knob.bound_kept) begin
      foreach (ref_model.blocks[k])
        if (ref_model.blocks[k].open) fail($sformatf("bench left the block of %s open", key_name(k << 8)));
    end
    if (first_offers < rst_pulses)
      fail($sformatf("only %0d of %0d resets were followed by a descriptor in their first cycle", first_offers, rst_pulses));
    if (test == "workload") workload_figure();
    if (test == "retention") latency_figure();
    report();
    $finish;
  endtask

  // sustained four-channel streaming; consecutive wordlines of a channel
  // alternate between two die-planes, and each die-plane holds two blocks
  task automatic test_workload();
    max_cycles = 120000;
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 4; c++) begin
        int dp_a = 4 * c;
        int dp_b = 4 * c + 3;
        case (round)
          0: push_wl(c, dp_a, 100 + c, 0, 0, 0);
          1: push_wl(c, dp_b, 200 + c, 0, 1, 1);
          2: push_wl(c, dp_a, 100 + c, 1, 0, 1);
          default: push_wl(c, dp_b, 300 + c, 0, 0, 1);
        endcase
      end
    end
  endtask

  // a short rst_n pulse, release latency, failed programs and verifies,
  // verify disabled, statuses for idle die-planes and of the wrong kind,
  // data port pauses near the end of chunks, and presetn alone in
  // mid-traffic
  task automatic test_retention();
    max_cycles = 120000;
    knob.spaced_status = 1;
    knob.wrong_status = 1;
    knob.dat_pauses = 32;
    knob.dat_pause_cycles = 160;
    knob.prog_min = 300;
    knob.prog_max = 600;

    // a one-cycle rst_n pulse while rejects of every channel wait at rel_
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) lane_q[c].push_back(make_desc(c, 6, 90, 0, 0, 0, 1));
    push_lanes();
    rst_blip();

    reg_write(reg_addr(REG_CH_CFG, 2), 32'h1);
    cycles(300);
    ref_model.verify_en[2] = 0;
    push_wl(2, 9, 30, 0, 0, 1);

    // stray statuses for idle die-planes while channel 2 programs; the
    // wordlines that follow on them get their own codes
    send_strays(0, 0);
    send_strays(1, 15);
    send_strays(3, 10);
    inject_prog_fail[wl_key(0, 0, 0, 10, 0)] = 1;
    inject_verify_fail[wl_key(0, 0, 0, 10, 1)] = 1;
    inject_verify_fail[wl_key(3, 5, 0, 40, 0)] = 1;
    inject_prog_fail[wl_key(3, 5, 0, 41, 0)] = 1;
    inject_verify_fail[wl_key(3, 5, 0, 41, 0)] = 1;
    push_wl(0, 0, 10, 0, 0, 0);
    push_wl(0, 0, 10, 1, 0, 1);
    push_wl(1, 15, 20, 0, 1, 1);
    push_wl(3, 10, 40, 0, 0, 1);
    push_wl(3, 10, 41, 0, 0, 1);

    // DR-5: presetn alone while channel 2 programs. Its page goes on, and it
    // loads 0x3 at its wordline boundary, so that wordline is verified; the
    // next CHn_CFG write turns verify off again
    while (ref_model.program_events[2].size() < 1) @(posedge clk);
    cycles(2000);
    cfg_open(2, 2'h3);
    preset_check(2);
    cfg_bound();
    cfg_close_all(4'b0100);
    wait_channel_quiet(2);
    send_strays(2, 9);
    cfg_write(2, 2'h1);
    cfg_bound();
    cfg_close_all(4'b0100);
    push_wl(2, 9, 31, 0, 0, 1);
  endtask

  // program and verify statuses, pass and fail, for a die-plane with no
  // operation in flight; the block must ignore them
  task automatic send_strays(int ch, int dp);
    for (int k = 0; k < 4; k++) begin
      logic [15:0] s = 0;
      s[2:0] = 3'(dp >> 1);
      s[3] = dp[0];
      s[4] = k[1];
      s[5] = k[0];
      stray_status[ch].push_back(s);
    end
    while (stray_status[ch].size() > 0) @(posedge clk);
    cycles(8);
  endtask

  // presetn alone: pready low, the first access after it, CFG back to its
  // reset value while the channel keeps the configuration it loaded
  task automatic preset_check(int ch);
    preset_pulse(range(3, 9));
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn");
    reg_expect(reg_addr(REG_CH_CFG, ch), 32'h3, "CHn_CFG after presetn");
    for (int c = 0; c < 4; c++) begin
      logic [31:0] value;
      reg_read(reg_addr(REG_CH_STATUS, c), value);
      if (value[31:27] != 0) fail($sformatf("CH%0d_STATUS %h has reserved bits set", c, value));
    end
  endtask

  // CHn_CFG loads. Each channel's window in the reference model stays open
  // from the write or reset until the load has surely completed, and either
  // value is accepted meanwhile.
  logic [1:0] cfg_value [4] = '{2'h3, 2'h3, 2'h3, 2'h3};
  longint     cfg_closed [4] = '{0, 0, 0, 0};
  int         cfg_closing = 0;

  function automatic void cfg_open(int ch, logic [1:0] value);
    ref_model.open_config(ch);
    if (value[0]) ref_model.enable[ch] = 1;
    cfg_value[ch] = value;
  endfunction

  task automatic cfg_write(int ch, logic [1:0] value);
    cfg_open(ch, value);
    reg_write(reg_addr(REG_CH_CFG, ch), 32'(value));
  endtask

  // the interface's bound for a load, from a transfer or the end of a reset
  task automatic cfg_bound();
    repeat (24) @(posedge pclk);
    repeat (16) @(posedge clk);
  endtask

  function automatic bit wordline_waiting(int ch);
    foreach (ref_model.live_keys[ch][k])
      if (ref_model.wls[k].state inside {WL_COMPLETE, WL_SETUP}) return 1;
    return 0;
  endfunction

  // Called after the bound. The channel is between wordlines at once when no
  // wordline of it is complete or under way, and otherwise right after its
  // next program-confirm, since a complete wordline may already be in its
  // setups with none of them offered yet.
  task automatic cfg_close(int ch, int limit);
    int     confirms = ref_model.program_events[ch].size();
    longint start = cyc;
    while (wordline_waiting(ch) && ref_model.program_events[ch].size() == confirms && cyc - start < limit) @(posedge clk);
    if (cyc - start >= limit)
      fail($sformatf("CH%0d_CFG %h: channel %0d confirmed no wordline in %0d cycles after the load's bound, with a complete wordline waiting",
                     ch, cfg_value[ch], ch, limit));
    ref_model.close_config(ch, cfg_value[ch]);
    cfg_closed[ch] = cyc;
  endtask

  task automatic cfg_close_all(logic [3:0] mask);
    for (int c = 0; c < 4; c++) begin
      if (!mask[c]) continue;
      cfg_closing++;
      fork
        automatic int ch = c;
        begin
          cfg_close(ch, 40000);
          cfg_closing--;
        end
      join_none
    end
    while (cfg_closing > 0) @(posedge clk);
  endtask

  // waits for the channel to start a wordline beyond its first started ones
  task automatic expect_start(int ch, int started, int limit, string what);
    longint start = cyc;
    while (ref_model.start_order[ch].size() == started && cyc - start < limit) @(posedge clk);
    if (ref_model.start_order[ch].size() == started)
      fail($sformatf("%s: channel %0d started no wordline in %0d cycles after the load's bound", what, ch, limit));
  endtask

  // every channel has had a wordline fall due since its last load, so that
  // the reference model has held it to the value loaded
  function automatic void expect_due_after_load(string what);
    for (int c = 0; c < 4; c++) begin
      int n = 0;
      foreach (ref_model.wls[k])
        if (ref_model.wls[k].ch == c && ref_model.wls[k].verify_due && !ref_model.wls[k].verify_free
            && ref_model.wls[k].due_cyc > cfg_closed[c]) n++;
      $display("%s: channel %0d ran %0d wordlines due under CH%0d_CFG %h", test, c, n, c, cfg_value[c]);
      if (n == 0) fail($sformatf("%s: no wordline of channel %0d fell due after its load of %h", what, c, cfg_value[c]));
    end
  endfunction

  task automatic expect_cfg(string what);
    for (int c = 0; c < 4; c++)
      reg_expect(reg_addr(REG_CH_CFG, c), 32'(cfg_value[c]), $sformatf("CH%0d_CFG %s", c, what));
  endtask

  // a descriptor that the open wordline of d rejects: a bit-page that it
  // holds, the other cell mode, or bit-page 3 in TLC
  function automatic desc_t clash_desc(desc_t d, int kind);
    desc_t e = d;
    e.handle = 16'(ref_model.new_handle());
    e.last = chance(50);
    case (kind % 3)
      0: ;
      1: begin
        e.qlc = !d.qlc;
        e.bitpage = 2'(range(0, d.qlc ? 2 : 3));
      end
      default: begin
        e.qlc = 0;
        e.bitpage = 3;
      end
    endcase
    return e;
  endfunction

  // Polls CHn_STATUS until its fields match; -1 leaves a field out.
  task automatic expect_status(int ch, int queued, int deferred, int stall, int open, int entries, string what);
    logic [31:0] value;
    bit          ok = 0;
    for (int poll = 0; poll < 40 && !ok; poll++) begin
      if (poll > 0) cycles(400);
      reg_read(reg_addr(REG_CH_STATUS, ch), value);
      ok = (queued < 0 || value[6:0] == queued) && (deferred < 0 || value[13:7] == deferred)
        && (stall < 0 || value[14] == stall) && (open < 0 || value[20:15] == open)
        && (entries < 0 || value[26:21] == entries);
    end
    $display("%s: cycle %0d CH%0d_STATUS %h: %0d queued, %0d deferred, stall %0d, %0d open slots, %0d entries in use",
             test, cyc, ch, value, value[6:0], value[13:7], value[14], value[20:15], value[26:21]);
    if (!ok) fail($sformatf("CH%0d_STATUS %h %s, expected %0d queued, %0d deferred, stall %0d, %0d open slots, %0d entries",
                            ch, value, what, queued, deferred, stall, open, entries));
  endtask

  // Polls CHn_STATUS until its entries in use match the wordlines that the
  // reference model holds for retention, which may change meanwhile.
  task automatic expect_entries(int ch, string what);
    logic [31:0] value;
    bit          ok = 0;
    for (int poll = 0; poll < 20 && !ok; poll++) begin
      if (poll > 0) cycles(400);
      reg_read(reg_addr(REG_CH_STATUS, ch), value);
      ok = value[26:21] == ref_model.retained(ch);
    end
    $display("%s: cycle %0d CH%0d_STATUS %h: %0d entries in use", test, cyc, ch, value, value[26:21]);
    if (!ok) fail($sformatf("CH%0d_STATUS %h %s, expected %0d entries in use", ch, value, what, ref_model.retained(ch)));
  endtask

  // Reads CHn_STATUS of the masked channels at random intervals. Each one
  // must be disabled, with its loads completed and no write or reset to
  // come, so that nothing may offer its deferred descriptors again. A load
  // that is not due would show up as fewer deferred than queued.
  task automatic expect_deferred_kept(logic [3:0] mask, int reads, string what);
    logic [31:0] first [4];
    logic [31:0] wrong [4];
    int          wrong_at [4];
    int          wrong_reads [4] = '{0, 0, 0, 0};
    logic [31:0] value;

    for (int r = 0; r < reads; r++) begin
      cycles(range(200, 800));
      for (int c = 0; c < 4; c++) begin
        if (!mask[c]) continue;
        reg_read(reg_addr(REG_CH_STATUS, c), value);
        if (r == 0) first[c] = value;
        if (value[13:7] != value[6:0] || value[6:0] != first[c][6:0]) begin
          if (wrong_reads[c] == 0) begin
            wrong[c] = value;
            wrong_at[c] = r + 1;
          end
          wrong_reads[c]++;
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      if (!mask[c]) continue;
      if (wrong_reads[c] > 0)
        fail($sformatf("CH%0d_STATUS %s: %0d of %0d reads with fewer deferred than queued or another queue count, first %h at read %0d: %0d queued, %0d deferred",
                       c, what, wrong_reads[c], reads, wrong[c], wrong_at[c], wrong[c][6:0], wrong[c][13:7]));
      else
        $display("%s: cycle %0d CH%0d_STATUS read %0d times %s, %0d queued, all deferred",
                 test, cyc, c, reads, what, first[c][6:0]);
    end
  endtask

  task automatic wait_all_rejects(int limit, string what);
    longint start = cyc;
    bit     pending = 1;
    while (pending && cyc - start < limit) begin
      @(posedge clk);
      pending = ftl_q.size() > 0 || ftl_busy;
      for (int c = 0; c < 4; c++) if (ref_model.reject_q[c].size() > 0) pending = 1;
    end
    if (pending) fail($sformatf("%s: descriptors or rejects still outstanding after %0d cycles", what, limit));
  endtask

  // DR-2, DR-3 and the slot table on every channel. A complete QLC wordline
  // is held at the command port, so its slot stays open at no data cost, and
  // a CHn_CFG write meanwhile must wait for the end of its program-setups.
  // Wordlines one page short then take the other slots and all 128 records
  // (7 QLC and 32 TLC at SLOTS = 40), a QLC wordline is deferred for want of
  // records while a slot is still free, and every open slot rejects one bad
  // descriptor. 64 deferred descriptors then stall each queue; once the
  // command port runs, the queues drain and refill from their lowest free
  // entries.
  task automatic slot_table_phase();
    desc_t rest [4][$];
    desc_t sent [4][$];
    desc_t q [$];
    bit    held;
    int    qlc_short = 124 - 3 * (SLOTS - 1);

    if (qlc_short < 0 || qlc_short > SLOTS - 2) begin
      fail($sformatf("the slot table case cannot fill %0d slots and 128 records at once", SLOTS));
      return;
    end

    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 1;

    // wordline 1 of a block whose wordline 0 never came finds no predecessor
    for (int c = 0; c < 4; c++) lane_q[c].push_back(make_desc(c, 14, 900, 1, 0, 0, 0));
    for (int c = 0; c < 4; c++) begin
      q.delete();
      void'(build_wl(q, c, 15, 901, 0, 1, 1, 1, 0));
      foreach (q[i]) lane_q[c].push_back(q[i]);
    end
    push_lanes();
    do begin
      @(posedge clk);
      held = 1;
      for (int c = 0; c < 4; c++) if (!fic_setup_waiting[c]) held = 0;
    end while (!held);
    for (int c = 0; c < 4; c++) expect_status(c, 1, 1, 0, 1, 1, "with one wordline held at the command port");

    // not loaded while the program-setups wait
    for (int c = 0; c < 4; c++) reg_write(reg_addr(REG_CH_CFG, c), 32'h2);
    cycles(300);

    // the other slots, one QLC wordline short of records, and the last slot
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < SLOTS - 1; j++) begin
        bit qlc = j < qlc_short;
        int miss;
        q.delete();
        void'(build_wl(q, c, j % 14, 910 + j, 0, qlc, 1, 1, 0));
        miss = range(0, q.size() - 1);
        rest[c].push_back(q[miss]);
        q.delete(miss);
        foreach (q[i]) begin
          lane_q[c].push_back(q[i]);
          sent[c].push_back(q[i]);
        end
        if (j == SLOTS - 3) lane_q[c].push_back(make_desc(c, 13, 960, 0, 0, 1, 1));
      end
    end
    push_lanes();
    for (int c = 0; c < 4; c++) expect_status(c, 2, 2, 0, SLOTS, 1, "with every slot open and one wordline short of records");

    // one rejected descriptor for each short wordline
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < SLOTS - 1; j++) lane_q[c].push_back(clash_desc(sent[c][2 * j + (j < qlc_short ? j : qlc_short)], j + c));
    push_lanes();
    wait_all_rejects(40000, "slot table");

    // two more pages of the QLC wordline and 60 duplicates fill each queue;
    // it stays one page short, so its slot stays open for the duplicates
    for (int c = 0; c < 4; c++) begin
      for (int bp = 1; bp < 3; bp++) lane_q[c].push_back(make_desc(c, 13, 960, 0, bp, 1, 1));
      for (int k = 0; k < 60; k++) lane_q[c].push_back(make_desc(c, 13, 960, 0, k % 3, 1, k % 2));
    end
    push_lanes();
    foreach (rest[c, i]) lane_q[c].push_back(rest[c][i]);
    push_lanes();
    for (int c = 0; c < 4; c++) expect_status(c, QUEUE_DEPTH, QUEUE_DEPTH, 1, SLOTS, 1, "with the queue full");

    // a later write takes over before the load; the command ports then run
    for (int c = 0; c < 4; c++) reg_write(reg_addr(REG_CH_CFG, c), 32'h3);
    cycles(300);
    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 0;
    wait_all_rejects(60000, "queue drain");
    for (int c = 0; c < 4; c++) expect_status(c, 1, 1, 0, -1, -1, "after the queue drained");
  endtask

  // wordline wl of the block that started k-th on a channel
  function automatic desc_t started_desc(int ch, int k, int wl, int bitpage);
    int key = ref_model.start_order[ch][k];
    return make_desc(ch, (key >> 20) & 15, (key >> 8) & 32'hfff, wl, bitpage, 0, 1);
  endfunction

  // wordline 1 of the block that started k-th on a channel, closing its chain
  function automatic void push_successor(int ch, int k);
    for (int bp = 0; bp < 3; bp++) lane_q[ch].push_back(started_desc(ch, k, 1, bp));
  endfunction

  function automatic bit closed_eligible(int ch, int k);
    int key = ref_model.start_order[ch][k];
    return ref_model.wls.exists(key | 1) && ref_model.wls[key].eligible && ref_model.wls[key | 1].eligible;
  endfunction

  function automatic void push_chain_blocks(int first, int last);
    for (int c = 0; c < 4; c++) begin
      desc_t q [$];
      for (int i = first; i <= last; i++) void'(build_wl(q, c, i % 16, 500 + i, 0, 0, 0, 0, 0));
      foreach (q[i]) lane_q[c].push_back(q[i]);
    end
    push_lanes();
  endfunction

  // DR-1 on every channel. Start 0 is a single-wordline block, and 32 new
  // blocks follow, two on each die-plane, of which 31 start and wait for a
  // successor while the last is held back. Verify is disabled on all but
  // channel 2 until presetn loads 0x3 into every channel, and rel_ready is
  // low. The FICs send statuses that the block must ignore, and others of
  // the wrong kind during every operation, and program statuses of the
  // even-numbered starts fail, so a failure must stay with its own entry.
  // The chain of the 14th start then closes, and every other chain gets its
  // successor, which must be taken at once because its predecessor is held
  // for retention.
  task automatic chain_phase();
    bit done;
    int held_back [4];

    knob.fail_even_starts = 1;
    knob.rel_ready_pct = 0;
    knob.wrong_status = 1;
    for (int c = 0; c < 4; c++) channel_knobs(c, 85, 100, 0, 1);
    for (int c = 0; c < 4; c++) if (c != 2) reg_write(reg_addr(REG_CH_CFG, c), 32'h1);
    cycles(1000);
    for (int c = 0; c < 4; c++) if (c != 2) ref_model.verify_en[c] = 0;
    cycles(60000);
    for (int c = 0; c < 4; c++) if (c != 2) cfg_open(c, 2'h3);
    preset_check(3);
    cfg_bound();
    cfg_close_all(4'b1011);

    // 31 chains wait on every channel and one block is held back
    do begin
      cycles(500);
      done = 1;
      for (int c = 0; c < 4; c++) begin
        int programmed = 0;
        int started = 0;
        held_back[c] = -1;
        for (int i = 0; i < 32; i++) begin
          int key = wl_key(c, (i % 16) >> 1, i % 2, 500 + i, 0);
          if (!ref_model.wls.exists(key)) continue;
          if (ref_model.wls[key].state == WL_COMPLETE) held_back[c] = i;
          else started++;
          if (ref_model.wls[key].prog_done) programmed++;
        end
        if (programmed < 31) done = 0;
        else if (started != 31 || held_back[c] < 0) begin
          fail($sformatf("channel %0d started %0d of 32 new blocks", c, started));
          return;
        end
      end
    end while (!done);
    $display("bounds: cycle %0d, 31 chains on every channel", cyc);
    for (int c = 0; c < 4; c++) expect_status(c, 0, 0, 0, 1, 32, "with 31 chains and start 0 unreleased");

    // Start 0 is a single-wordline block whose release waits with rel_ready
    // low, so the chains hold every other entry. The successor of the 14th
    // start waits until start 0 is released and takes its entry, is verified
    // before its predecessor and is released first; the predecessor's entry
    // must stay in use meanwhile. The held-back block waits for that returned
    // entry while the predecessor is still in the scoreboard. Channel 2's
    // successor comes last, so that its entry is never the first one
    // released.
    for (int c = 0; c < 4; c++) if (c != 2) push_successor(c, 13);
    push_lanes();
    cycles(2000);
    inject_verify_fail[ref_model.start_order[2][13] | 1] = 1;
    push_successor(2, 13);
    push_lanes();
    wait_sent();
    knob.rel_ready_pct = 100;
    for (int c = 0; c < 4; c++) begin
      wl_rec w = ref_model.wls[ref_model.start_order[c][0]];
      while (w.state != WL_DONE) @(posedge clk);
    end
    knob.rel_ready_pct = 0;
    do begin
      cycles(100);
      done = 1;
      for (int c = 0; c < 4; c++) if (!closed_eligible(c, 13)) done = 0;
    end while (!done);
    knob.rel_ready_pct = 100;
    for (int c = 0; c < 4; c++) begin
      wl_rec w = ref_model.wls[ref_model.start_order[c][13] | 1];
      while (w.state != WL_DONE) @(posedge clk);
    end
    knob.rel_ready_pct = 0;
    for (int c = 0; c < 4; c++) expect_entries(c, "after the successor's entry came back");
    knob.rel_ready_pct = 5;
    for (int c = 0; c < 4; c++) begin
      wl_rec w = ref_model.wls[wl_key(c, (held_back[c] % 16) >> 1, held_back[c] % 2, 500 + held_back[c], 0)];
      while (w.state == WL_COMPLETE) @(posedge clk);
    end
    $display("bounds: cycle %0d, the held-back blocks started", cyc);
    knob.rel_ready_pct = 70;

    // the chain of the 7th start closes too, so that its first wordline is
    // verified and released with the held-back block in flight
    for (int c = 0; c < 4; c++) push_successor(c, 6);
    push_lanes();
    for (int c = 0; c < 4; c++) begin
      int key = ref_model.start_order[c][6];
      while (ref_model.wls[key].state != WL_DONE) @(posedge clk);
    end

    // successors for the other chains, each behind a predecessor held for retention
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < ref_model.start_order[c].size(); k++) begin
        int key = ref_model.start_order[c][k];
        if ((key & 32'hff) == 0 && !ref_model.wls[key].last && !ref_model.wls.exists(key | 1)) push_successor(c, k);
      end
    push_lanes();
    while (ftl_q.size() > 0 || ftl_busy) @(posedge clk);
    for (int c = 0; c < 4; c++) expect_status(c, 0, 0, 0, -1, -1, "after every chain got its successor");
  endtask

  // DR-2, DR-3 and the slot table, rst_n alone in mid-traffic, DR-1, and
  // rst_n alone again, each reset followed by traffic in its first cycle
  task automatic test_bounds();
    max_cycles = 700000;
    knob.bound_kept = 0;
    knob.bm_interleave = 1;
    knob.bm_latency_max = 30;
    knob.prog_min = 300;
    knob.prog_max = 900;
    slot_table_phase();

    $display("bounds: cycle %0d rst_n alone", cyc);
    rst_assert();
    cycles(20);
    for (int c = 0; c < 4; c++)
      for (int bp = 0; bp < 3; bp++) lane_q[c].push_back(make_desc(c, 0, 490, 0, bp, 0, 1));
    push_chain_blocks(0, 31);
    rst_release();
    reg_expect(reg_addr(REG_CH_CFG, 2), 32'h3, "CH2_CFG after rst_n alone");
    chain_phase();

    $display("bounds: cycle %0d rst_n alone", cyc);
    rst_assert();
    cycles(20);
    knob.fail_even_starts = 0;
    for (int c = 0; c < 4; c++) lane_q[c].push_back(make_desc(c, c + 2, 700 + c, 0, 3, 0, 1));
    push_lanes();
    rst_release();
    reg_expect(reg_addr(REG_CH_CFG, 3), 32'h3, "CH3_CFG after presetn and rst_n");
  endtask

  // register map, the enable, DR-6 rejects and DR-4 program order
  desc_t h_rest [4][$];
  desc_t p1_last [4];

  task automatic test_rejects();
    bit held;
    max_cycles = 150000;
    knob.bound_kept = 0;

    // register map, from the first cycle after presetn
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(12'h003, ID_VALUE, "ID with paddr[1:0] set");
    reg_unmapped(12'h004, 0);
    reg_unmapped(12'h00c, 0);
    reg_unmapped(12'h060, 0);
    reg_unmapped(12'h100, 0);
    reg_unmapped(12'hffc, 0);
    reg_unmapped(12'h008, 1);
    reg_unmapped(12'h7f0, 1);
    for (int c = 0; c < 4; c++) begin
      reg_expect(reg_addr(REG_CH_CFG, c), 32'h3, "CHn_CFG reset value");
      reg_expect(reg_addr(REG_CH_STATUS, c), 0, "CHn_STATUS reset value");
      reg_expect(reg_addr(REG_CH_REJECTS, c), 0, "CHn_REJECTS reset value");
      reg_expect(reg_addr(REG_CH_FAILS, c), 0, "CHn_FAILS reset value");
      reg_expect(reg_addr(REG_CH_PROGRAMS, c), 0, "CHn_PROGRAMS reset value");
    end
    for (int c = 0; c < 4; c++) begin
      reg_write(reg_addr(REG_CH_CFG, c), 32'h0);
      reg_expect(reg_addr(REG_CH_CFG, c), 32'h0, "CHn_CFG written 0");
      reg_write(reg_addr(REG_CH_CFG, c), 32'hffff_ffff);
      reg_expect(reg_addr(REG_CH_CFG, c), 32'h3, "CHn_CFG reserved bits");
    end
    reg_write(reg_addr(REG_CH_CFG, 1) + 12'h2, 32'h1);
    reg_expect(reg_addr(REG_CH_CFG, 1), 32'h1, "CH1_CFG written with paddr[1:0] set");
    reg_write(reg_addr(REG_CH_CFG, 1), 32'h3);

    // read-only registers ignore writes
    reg_write(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    for (int c = 0; c < 4; c++) begin
      reg_write(reg_addr(REG_CH_STATUS, c), 32'hffff_ffff);
      reg_write(reg_addr(REG_CH_REJECTS, c), 32'hffff_ffff);
      reg_write(reg_addr(REG_CH_FAILS, c), 32'hffff_ffff);
      reg_write(reg_addr(REG_CH_PROGRAMS, c), 32'hffff_ffff);
    end
    for (int c = 0; c < 4; c++) begin
      reg_expect(reg_addr(REG_CH_STATUS, c), 0, "CHn_STATUS after a write");
      reg_expect(reg_addr(REG_CH_REJECTS, c), 0, "CHn_REJECTS after a write");
      reg_expect(reg_addr(REG_CH_FAILS, c), 0, "CHn_FAILS after a write");
      reg_expect(reg_addr(REG_CH_PROGRAMS, c), 0, "CHn_PROGRAMS after a write");
      reg_expect(reg_addr(REG_CH_CFG, c), 32'h3, "CHn_CFG after other writes");
    end

    // every channel disabled: its descriptors wait, deferred
    for (int c = 0; c < 4; c++) reg_write(reg_addr(REG_CH_CFG, c), 32'h2);
    cycles(300);
    for (int c = 0; c < 4; c++) ref_model.enable[c] = 0;

    // On every channel, with h the wordline-0 of a QLC block, p0 and p1 the
    // first two wordlines of a TLC block, all on one die-plane: h opens with
    // bit-page 3 and one other, then a TLC page and a duplicate of bit-page 3
    // are rejected.
    for (int c = 0; c < 4; c++) begin
      int dp = 4 * c + 1;
      int other = range(0, 2);
      lane_q[c].push_back(make_desc(c, dp, 10, 0, 3, 1, 1));
      lane_q[c].push_back(make_desc(c, dp, 10, 0, other, 1, 0));
      lane_q[c].push_back(make_desc(c, dp, 10, 0, range(0, 2), 0, 1));
      lane_q[c].push_back(make_desc(c, dp, 10, 0, 3, 1, 0));
      h_rest[c].delete();
      for (int bp = 0; bp < 3; bp++) if (bp != other) h_rest[c].push_back(make_desc(c, dp, 10, 0, bp, 1, chance(50)));
      if (c % 2 == 0) inject_prog_fail[wl_key(c, dp >> 1, dp % 2, 20, 0)] = 1;
      else inject_verify_fail[wl_key(c, dp >> 1, dp % 2, 20, 1)] = 1;
    end
    push_lanes();
    for (int c = 0; c < 4; c++) expect_status(c, 4, 4, 0, 0, 0, "while disabled");

    // enabled, with the command ports held: h completes once its rejects are
    // back, starts, and keeps its slot while its first setup waits
    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 1;
    for (int c = 0; c < 4; c++) reg_write(reg_addr(REG_CH_CFG, c), 32'h3);
    cycles(300);
    for (int c = 0; c < 4; c++) ref_model.enable[c] = 1;
    wait_all_rejects(20000, "rejects of h");
    foreach (h_rest[c, i]) lane_q[c].push_back(h_rest[c][i]);
    push_lanes();
    do begin
      @(posedge clk);
      held = 1;
      for (int c = 0; c < 4; c++) if (!fic_setup_waiting[c]) held = 0;
    end while (!held);

    // statuses for h's die-plane while its first setup waits are ignored
    for (int c = 0; c < 4; c++) send_strays(c, 4 * c + 1);

    // p0: six duplicates of bit-page 0, more than the two rejects in flight,
    // half of them with the last flag, which must not stick to p0; then a
    // QLC page and TLC bit-page 3
    for (int c = 0; c < 4; c++) begin
      int dp = 4 * c + 1;
      lane_q[c].push_back(make_desc(c, dp, 20, 0, 0, 0, 0));
      for (int k = 0; k < 6; k++) lane_q[c].push_back(make_desc(c, dp, 20, 0, 0, 0, k % 2));
      lane_q[c].push_back(make_desc(c, dp, 20, 0, range(0, 3), 1, 1));
      lane_q[c].push_back(make_desc(c, dp, 20, 0, 3, 0, 1));
    end
    push_lanes();
    wait_all_rejects(20000, "rejects of p0");
    for (int c = 0; c < 4; c++) begin
      int dp = 4 * c + 1;
      lane_q[c].push_back(make_desc(c, dp, 20, 0, 2, 0, 0));
      lane_q[c].push_back(make_desc(c, dp, 20, 0, 1, 0, 0));
    end
    push_lanes();
    for (int c = 0; c < 4; c++) expect_status(c, 0, 0, 0, 2, 1, "with h held and p0 complete");

    // DR-4: once h has left its slot, p1 takes that lower slot, so the
    // scheduler meets p1 before p0 and must leave it until p0 has programmed
    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 0;
    for (int c = 0; c < 4; c++) begin
      int dp = 4 * c + 1;
      wl_rec w = ref_model.wls[wl_key(c, dp >> 1, dp % 2, 10, 0)];
      while (w.state == WL_SETUP || w.state == WL_COMPLETE) @(posedge clk);
    end
    for (int c = 0; c < 4; c++) begin
      int dp = 4 * c + 1;
      desc_t q [$];
      void'(build_wl(q, c, dp, 20, 1, 0, 1, 1, 100));
      for (int i = 0; i < q.size() - 1; i++) lane_q[c].push_back(q[i]);
      p1_last[c] = q[$];
    end
    push_lanes();
    wait_all_rejects(20000, "rejects of p1");
    for (int c = 0; c < 4; c++) lane_q[c].push_back(p1_last[c]);
    push_lanes();
  endtask

  // random traffic within the bound, random stalls and gaps, and rel_ready
  // low for long stretches while programs go on; odd seeds add a second
  // block on every channel and presetn and rst_n in mid-traffic, even seeds
  // disable verify on one channel
  task automatic test_random(int seed);
    max_cycles = 250000;
    random_knobs();
    if (seed % 2 == 0) begin
      int c = range(0, 3);
      reg_write(reg_addr(REG_CH_CFG, c), 32'h1);
      cycles(300);
      ref_model.verify_en[c] = 0;
      $display("bench: channel %0d releases without verify", c);
    end
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int ch = c;
        lane(ch, 1, 1, 0, 3, range(2, 6), 30);
        if (seed % 2 == 1) lane(ch, 1, 1, 2, 15, range(2, 6), 30);
      join_none
    end
    if (seed % 2 == 1) begin
      cycles(range(6000, 10000));
      preset_check(0);
      cycles(range(3000, 8000));
      stop_lanes();
      rst_assert();
      cycles(range(1, 30));
      for (int c = 0; c < 4; c++) push_wl(c, range(0, 15), 900 + c, 0, chance(50), 1, 1);
      rst_release();
    end
  endtask

  // Filler wordlines keep the low slots: wordline 0 of count blocks, two of
  // three bit-pages each, on every channel. They stay open until rst_n.
  function automatic void push_fillers(int first_block, int count);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < count; k++)
        for (int bp = 0; bp < 2; bp++) lane_q[c].push_back(make_desc(c, k % 16, first_block + k, 0, bp, 0, 1));
    push_lanes();
  endfunction

  // one wordline on every channel, on the same die-plane and block
  function automatic void push_every(int dp, int block, int wl, bit qlc, bit last, int first_bp, int last_bp);
    for (int c = 0; c < 4; c++)
      for (int bp = first_bp; bp <= last_bp; bp++) lane_q[c].push_back(make_desc(c, dp, block, wl, bp, qlc, last));
    push_lanes();
  endfunction

  task automatic wait_sent();
    while (ftl_q.size() > 0 || ftl_busy) @(posedge clk);
  endtask

  task automatic wait_held();
    bit held;
    do begin
      @(posedge clk);
      held = 1;
      for (int c = 0; c < 4; c++) if (!fic_setup_waiting[c]) held = 0;
    end while (!held);
  endtask

  // waits until that wordline has reached a state on every channel
  task automatic wait_wl(int dp, int block, int wl, wl_state_e state, int limit, string what);
    longint start = cyc;
    bit     done = 0;
    while (!done && cyc - start < limit) begin
      @(posedge clk);
      done = 1;
      for (int c = 0; c < 4; c++) begin
        int key = wl_key(c, dp >> 1, dp % 2, block, wl);
        if (!ref_model.wls.exists(key) || ref_model.wls[key].state < state) done = 0;
      end
    end
    if (!done) fail($sformatf("%s: not %s after %0d cycles", what, state.name(), limit));
  endtask

  task automatic slots_reset();
    $display("slots: cycle %0d rst_n alone", cyc);
    rst_assert();
    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 0;
    cycles(20);
  endtask

  // Slot positions that only a nearly full slot table reaches, one step
  // after another, with rst_n alone between them to drop the fillers. The
  // next step's descriptors are queued during each reset.
  // 1. Wordline 0 of a block in slot 14 waits at the held command port, which
  //    puts it in a retention entry, and wordlines 1 to 3 follow into slots
  //    15 to 17: each finds its predecessor in a slot and must open at once,
  //    without a false hit on it.
  // 2. A QLC wordline in slot 16 waits for its bit-page 3 and must not start
  //    before it.
  // 3. A QLC wordline programs from slot 21, with its records above 40.
  // 4. A TLC wordline in slot 30 rejects a duplicate of bit-page 0 and then
  //    programs with its own handles.
  task automatic test_slots();
    max_cycles = 60000;
    knob.wrong_status = 1;

    // step 1
    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 1;
    push_fillers(1100, 14);
    push_every(3, 1190, 0, 0, 0, 0, 2);
    wait_held();
    for (int wl = 1; wl < 4; wl++) push_every(3, 1190, wl, 0, wl == 3, 0, 2);
    for (int c = 0; c < 4; c++) expect_status(c, 0, 0, 0, 18, 1, "with wordlines 0 to 3 of a block in slots 14 to 17");

    // step 2
    slots_reset();
    push_fillers(1200, 16);
    push_every(5, 1290, 0, 1, 1, 0, 2);
    rst_release();
    wait_sent();
    cycles(3000);
    for (int c = 0; c < 4; c++) expect_status(c, 0, 0, 0, 17, 0, "with a QLC wordline short of bit-page 3 in slot 16");
    push_every(5, 1290, 0, 1, 1, 3, 3);
    wait_wl(5, 1290, 0, WL_CONFIRMED, 20000, "QLC wordline from slot 16");

    // step 3
    slots_reset();
    push_fillers(1300, 21);
    for (int c = 0; c < 4; c++) begin
      desc_t q [$];
      void'(build_wl(q, c, 6, 1390, 0, 1, 1, 1, 0));
      foreach (q[i]) lane_q[c].push_back(q[i]);
    end
    push_lanes();
    rst_release();
    wait_wl(6, 1390, 0, WL_CONFIRMED, 20000, "QLC wordline from slot 21");

    // step 4
    slots_reset();
    push_fillers(1400, 30);
    push_every(7, 1490, 0, 0, 1, 0, 1);
    rst_release();
    wait_sent();
    push_every(7, 1490, 0, 0, 1, 0, 0);
    wait_all_rejects(20000, "duplicate in slot 30");
    push_every(7, 1490, 0, 0, 1, 2, 2);
    wait_wl(7, 1490, 0, WL_CONFIRMED, 20000, "TLC wordline from slot 30");

    // rst_n alone drops the fillers
    slots_reset();
    for (int c = 0; c < 4; c++) lane_q[c].push_back(make_desc(c, 7, 1590, 0, 3, 0, 1));
    push_lanes();
    rst_release();
  endtask

  // waits until every accepted handle is released or waits in a slot
  task automatic wait_settled(int limit, string what);
    longint start = cyc;
    bit     quiet = 0;
    while (!quiet && cyc - start < limit) begin
      @(posedge clk);
      quiet = ref_model.outstanding == ref_model.slot_handles() && ftl_q.size() == 0 && !ftl_busy && bm_idle;
      for (int c = 0; c < 4; c++) if (!fic_idle[c]) quiet = 0;
    end
    if (!quiet) fail($sformatf("%s: work still outstanding after %0d cycles", what, limit));
  endtask

  // FTL faults on every channel, each with the outcome that the interface
  // states.
  // 1. DR-19: a QLC bit-page 1 opens the slot of TLC wordline 0 of block 60,
  //    so its three TLC pages are rejected, and wordline 1 completes but
  //    never programs. Both stay in their slots until rst_n, while block 50
  //    programs on the same die-plane.
  // 2. DR-18: the counterexample of model check msg-faults. Wordline 0 of
  //    block 50 gets a second bit-page 0 before the first one, and a TLC
  //    bit-page 3. With rel_ready low, two more duplicates take the reject
  //    credits, so the third reject must hold its offer and the page that
  //    completes the wordline waits behind it.
  // 3. DR-18: the first bit-page 0 arrives after the program status of
  //    wordline 0, and further late bit-pages while a program, a verify and
  //    a release wait. Each is rejected.
  task automatic test_faults();
    max_cycles = 120000;

    knob.bound_kept = 0;
    knob.reject_hold = 1;
    knob.prog_min = 500;
    knob.prog_max = 700;
    knob.verify_min = 500;
    knob.verify_max = 700;

    // 1
    for (int c = 0; c < 4; c++) begin
      lane_q[c].push_back(make_desc(c, 7, 60, 0, 1, 1, 0));
      for (int bp = 0; bp < 3; bp++) lane_q[c].push_back(make_desc(c, 7, 60, 0, bp, 0, 0));
      for (int bp = 0; bp < 3; bp++) lane_q[c].push_back(make_desc(c, 7, 60, 1, bp, 0, 1));
    end
    push_lanes();
    wait_all_rejects(20000, "cell-mode fault");

    // 2
    knob.rel_ready_pct = 0;
    for (int c = 0; c < 4; c++) begin
      lane_q[c].push_back(make_desc(c, 7, 50, 0, 1, 0, 0));
      lane_q[c].push_back(make_desc(c, 7, 50, 0, 0, 0, 0));
      lane_q[c].push_back(make_desc(c, 7, 50, 0, 3, 0, 0));
      lane_q[c].push_back(make_desc(c, 7, 50, 0, 1, 0, 0));
      lane_q[c].push_back(make_desc(c, 7, 50, 0, 0, 0, 0));
      lane_q[c].push_back(make_desc(c, 7, 50, 0, 2, 0, 0));
    end
    push_lanes();
    wait_sent();
    cycles(1200);
    for (int c = 0; c < 4; c++) begin
      logic [31:0] value;
      reg_read(reg_addr(REG_CH_STATUS, c), value);
      $display("faults: cycle %0d CH%0d_STATUS %h with rel_ready low: %0d open slots, %0d entries in use", cyc, c, value, value[20:15], value[26:21]);
      if (value[20:15] != ref_model.in_slots(c) || value[26:21] != 0)
        fail($sformatf("CH%0d_STATUS %h while a reject without a credit holds its offer, expected %0d open slots and no entry in use",
                       c, value, ref_model.in_slots(c)));
    end
    knob.rel_ready_pct = 100;
    wait_all_rejects(20000, "rejects behind the credit");

    // 3
    wait_wl(7, 50, 0, WL_CONFIRMED, 40000, "wordline 0 of block 50");
    push_every(7, 50, 0, 0, 0, 1, 1);
    wait_wl(7, 50, 0, WL_PROGRAMMED, 40000, "program status of wordline 0");
    push_every(7, 50, 0, 0, 0, 0, 0);
    push_every(7, 50, 1, 0, 1, 0, 2);
    wait_all_rejects(10000, "late bit-pages of wordline 0");
    knob.rel_ready_pct = 0;
    wait_wl(7, 50, 0, WL_VERIFYING, 40000, "verify of wordline 0");
    push_every(7, 50, 0, 0, 1, 2, 2);
    wait_wl(7, 50, 1, WL_VERIFIED, 10000, "verify status of wordline 1");
    push_every(7, 50, 1, 0, 1, 0, 0);
    wait_sent();
    cycles(200);
    knob.rel_ready_pct = 100;

    // the faulty wordlines stay, everything else is released
    wait_settled(40000, "faults");
    for (int c = 0; c < 4; c++) begin
      expect_status(c, 0, 0, 0, ref_model.in_slots(c), 0, "with the wordlines of the cell-mode fault left");
      reg_expect(reg_addr(REG_CH_REJECTS, c), ref_model.reject_events[c].size(), $sformatf("CH%0d_REJECTS", c));
    end

    // rst_n alone drops them, and a lone TLC bit-page 3 meets its first cycle
    rst_assert();
    for (int c = 0; c < 4; c++) lane_q[c].push_back(make_desc(c, 2, 70, 0, 3, 0, 1));
    push_lanes();
    rst_release();
  endtask

  // three bit-pages of a QLC wordline, which stays open in the reference model
  function automatic void push_short(int ch, int dp, int block);
    for (int bp = 0; bp < 3; bp++) lane_q[ch].push_back(make_desc(ch, dp, block, 0, bp, 1, 1));
    push_lanes();
  endfunction

  // CHn_CFG against each reset, on every channel in mid-traffic. After the
  // load's bound and the channel's next wordline boundary, the reference
  // model holds every channel to the value that CHn_CFG reads.
  // 1. Verify off everywhere, then rst_n alone. CH1 is written 0x2 just
  //    before rst_n falls and CH2 0x0 as it falls. Afterwards channels 0 and
  //    3 take descriptors in the first cycle and release without a verify,
  //    and channels 1 and 2 keep theirs deferred until they are written
  //    again.
  // 2. Channel 2 disabled with descriptors queued and the others in
  //    mid-traffic, then presetn alone, with CH0 written 0x0 just before it
  //    falls and CH1 written 0x1 as the first access after it. Channels 0,
  //    2 and 3 run with 0x3 again, so channel 2 takes its deferred
  //    descriptors and verifies.
  // 3. Channel 2 disabled again, with new descriptors that it must keep
  //    deferred, then rst_n alone with no write near it. Once the loads
  //    after the reset have completed, channel 2 must keep its next
  //    descriptors deferred too, because no further load may offer them
  //    again. The next phase's reset drops them.
  // 4. rst_n and presetn together after other values were loaded.
  task automatic test_config_resets();
    int started;
    max_cycles = 400000;
    knob.prog_min = 300;
    knob.prog_max = 700;

    // 1
    for (int c = 0; c < 4; c++) cfg_write(c, 2'h1);
    cfg_bound();
    cfg_close_all(4'hf);
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int ch = c;
        lane(ch, 2, 2, 0, 15, 3, 0);
      join_none
    end
    cycles(16000);
    stop_lanes();

    cfg_write(1, 2'h2);
    fork
      cfg_write(2, 2'h0);
      begin
        wait (apb_penable === 1'b1);
        $display("config_resets: cycle %0d rst_n alone, CH1_CFG written just before and CH2_CFG as it falls", cyc);
        rst_assert();
      end
    join
    cycles(20);
    push_wl(0, 2, 2000, 0, 0, 0, 1);
    push_wl(0, 2, 2000, 1, 0, 1, 1);
    push_wl(3, 5, 2003, 0, 1, 0, 1);
    push_wl(3, 5, 2003, 1, 1, 1, 1);
    rst_release();
    for (int c = 0; c < 4; c++) cfg_open(c, cfg_value[c]);
    fork
      expect_cfg("after rst_n alone");
      begin
        cfg_bound();
        cfg_close_all(4'hf);
      end
    join

    push_wl(1, 7, 2001, 0, 1, 1, 1);
    push_wl(2, 9, 2002, 0, 0, 1, 1);
    expect_status(1, 4, 4, 0, 0, 0, "with CH1_CFG 0x2 after rst_n");
    expect_status(2, 3, 3, 0, 0, 0, "with CH2_CFG 0x0 after rst_n");
    expect_deferred_kept(4'b0110, 12, "after rst_n alone");
    cfg_write(1, 2'h1);
    cfg_write(2, 2'h3);
    cfg_bound();
    cfg_close_all(4'b0110);
    wait_until_quiet();

    expect_due_after_load("rst_n alone");

    // 2
    for (int c = 0; c < 4; c++) cfg_write(c, c == 1 ? 2'h3 : 2'h1);
    cfg_bound();
    cfg_close_all(4'hf);
    for (int c = 0; c < 4; c++) begin
      fork
        automatic int ch = c;
        if (ch == 2) lane(ch, 1, 1, 0, 11, 2, 0);
        else lane(ch, 3, 2, 0, 15, 2, 0);
      join_none
    end
    cycles(2000);
    wait_channel_quiet(2);
    cfg_write(2, 2'h0);
    cfg_bound();
    cfg_close_all(4'b0100);
    push_wl(2, 12, 2004, 0, 1, 1, 1);
    push_wl(2, 13, 2005, 0, 0, 1, 1);
    expect_status(2, 7, 7, 0, 0, 0, "with CH2_CFG 0x0");
    started = ref_model.start_order[2].size();

    cfg_write(0, 2'h0);
    for (int c = 0; c < 4; c++) cfg_open(c, 2'h3);
    $display("config_resets: cycle %0d presetn alone, CH0_CFG written just before it falls", cyc);
    preset_pulse(range(3, 9));
    cfg_write(1, 2'h1);
    fork
      expect_cfg("after presetn alone");
      begin
        cfg_bound();
        fork
          expect_start(2, started, PAGE_WORDS + 2000, "CH2_CFG 0x3 after presetn");
          cfg_close_all(4'hf);
        join
      end
    join
    while (lanes_running > 0) @(posedge clk);
    wait_until_quiet();
    expect_due_after_load("presetn alone");

    // 3
    cfg_write(2, 2'h0);
    cfg_bound();
    cfg_close_all(4'b0100);
    push_short(2, 14, 2006);
    expect_status(2, 3, 3, 0, 0, 0, "with CH2_CFG 0x0 after presetn");
    expect_deferred_kept(4'b0100, 12, "after presetn and a write");

    $display("config_resets: cycle %0d rst_n alone, CH2_CFG 0x0 loaded long before", cyc);
    rst_assert();
    cycles(20);
    // a lone TLC bit-page 3 for the first cycle, rejected at once
    lane_q[0].push_back(make_desc(0, 2, 2007, 0, 3, 0, 1));
    push_lanes();
    rst_release();
    for (int c = 0; c < 4; c++) cfg_open(c, cfg_value[c]);
    fork
      expect_cfg("after rst_n alone");
      begin
        cfg_bound();
        cfg_close_all(4'hf);
      end
    join
    // channel 2 runs with 0x3 until its load, so its descriptors wait
    push_short(2, 15, 2008);
    expect_status(2, 3, 3, 0, 0, 0, "with CH2_CFG 0x0 after rst_n");
    expect_deferred_kept(4'b0100, 24, "after the second rst_n alone");

    // 4
    for (int c = 0; c < 4; c++) cfg_write(c, 2'(c));
    cfg_bound();
    cfg_close_all(4'hf);
    $display("config_resets: cycle %0d rst_n and presetn together", cyc);
    fork
      rst_assert();
      preset_pulse(6);
    join
    for (int c = 0; c < 4; c++) push_wl(c, 3 * c + 1, 2010 + c, 0, c % 2, 1, 1);
    rst_release();
    for (int c = 0; c < 4; c++) cfg_open(c, 2'h3);
    fork
      expect_cfg("after rst_n and presetn together");
      begin
        cfg_bound();
        cfg_close_all(4'hf);
      end
    join
    wait_until_quiet();
    expect_due_after_load("rst_n and presetn together");
  endtask

  // DR-23: channels 0 and 2, then 1 and 3, are disabled (CHn_CFG 0x0)
  // while the others stream, and rst_n alone falls in mid-page. A whole
  // wordline for each disabled channel is offered from the first cycle after
  // the reset, and the next wordline of its block through the following 48
  // pclk cycles, with a wordline for each other channel beside them. A
  // disabled channel must take none of them and offer no command at its FIC
  // until CHn_CFG is written 0x3, and must then program them all.
  logic [3:0] cfg_off = '0;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      if (cfg_off[c] && rst_n === 1'b1 && ch_cmd_valid[c] === 1'b1)
        fail($sformatf("ch%0d offers command %h at its FIC while CH%0d_CFG is 0", c, ch_cmd[c], c));
  end

  task automatic test_config_window();
    max_cycles = 150000;
    knob.prog_min = 200;
    knob.prog_max = 400;
    knob.verify_min = 100;
    knob.verify_max = 200;

    for (int round = 0; round < 2; round++) begin
      logic [3:0] off = round == 0 ? 4'b0101 : 4'b1010;
      int         block = 3000 + 10 * round;
      int         held_handles [$];
      bit         streaming;

      // disabled channels, and a wordline in flight on each other one
      for (int c = 0; c < 4; c++) if (off[c]) cfg_write(c, 2'h0);
      cfg_bound();
      cfg_close_all(off);
      for (int c = 0; c < 4; c++) if (!off[c]) push_wl(c, 2 * c, block + c, 0, c % 2, 1, 1);
      do begin
        @(posedge clk);
        streaming = 1;
        for (int c = 0; c < 4; c++) if (!off[c] && ref_model.start_order[c].size() == 0) streaming = 0;
      end while (!streaming);
      cycles(1500);

      $display("config_window: cycle %0d rst_n alone with CHn_CFG 0x0 on channels %b", cyc, off);
      rst_assert();
      cfg_off = off;
      for (int c = 0; c < 4; c++) if (off[c]) ref_model.enable[c] = 0;

      // The disabled channels' wordlines lead, so that one of them meets the
      // first cycle after the reset and both are complete within a few
      // cycles, before any configuration load can arrive.
      for (int c = 0; c < 4; c++) begin
        if (off[c]) begin
          for (int bp = 0; bp < 3; bp++) begin
            desc_t d = make_desc(c, 2 * c + 1, block + 4 + c, 0, bp, 0, 0);
            held_handles.push_back(int'(d.handle));
            ftl_q.push_back(d);
          end
        end else begin
          desc_t q [$];
          void'(build_wl(q, c, 2 * c + 1, block + 4 + c, 0, 1, 1, 1, 0));
          foreach (q[i]) lane_q[c].push_back(q[i]);
        end
      end
      push_lanes();
      rst_release();

      // the next wordline, a page every 16 pclk cycles
      for (int bp = 0; bp < 3; bp++) begin
        repeat (16) @(posedge pclk);
        for (int c = 0; c < 4; c++) begin
          if (off[c]) begin
            desc_t d = make_desc(c, 2 * c + 1, block + 4 + c, 1, bp, 0, 1);
            held_handles.push_back(int'(d.handle));
            ftl_q.push_back(d);
          end
        end
      end

      // all six held in the gather, deferred, and not offered again
      for (int c = 0; c < 4; c++) if (off[c]) expect_status(c, 6, 6, 0, 0, 0, "with CHn_CFG 0x0 after rst_n");
      expect_deferred_kept(off, 4, "after rst_n with CHn_CFG 0x0");

      // enabled: the held wordlines program and are released
      cfg_off = '0;
      for (int c = 0; c < 4; c++) if (off[c]) cfg_write(c, 2'h3);
      cfg_bound();
      for (int c = 0; c < 4; c++) if (off[c]) expect_start(c, 0, 2000, "CHn_CFG 0x3 after the window");
      cfg_close_all(off);
      wait_until_quiet();
      foreach (held_handles[i]) begin
        int h = held_handles[i];
        if (!ref_model.held.exists(h) || !ref_model.held[h].released)
          fail($sformatf("config_window: held handle %0d was not released", h));
      end
      $display("config_window: cycle %0d, %0d held descriptors of channels %b taken and released", cyc, held_handles.size(), off);
    end
  endtask

  // program-confirms and read-verifies taken at each die-plane of each channel
  int dp_confirms [4][16];
  int dp_verifies [4][16];

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      cmd_t command;
      int   dp;
      command = ch_cmd[c];
      dp = int'(command.die) * 2 + int'(command.plane);
      if (rst_n !== 1'b1 || ch_cmd_valid[c] !== 1'b1 || ch_cmd_ready[c] !== 1'b1 || $isunknown(command)) continue;
      if (command.opcode == OP_PROGRAM_CONFIRM) dp_confirms[c][dp]++;
      if (command.opcode == OP_READ_VERIFY) dp_verifies[c][dp]++;
    end
  end

  // One TLC wordline on each of the 16 die-planes of every channel, each the
  // only and last wordline of its block, so that each is programmed at once
  // and verified after its own program status. The die-planes are sent in a
  // shuffled order on each channel. A die-plane that misses its status
  // leaves its wordline in flight, so the run stops waiting well inside the
  // stuck watchdog and names it.
  task automatic test_planes();
    int     order [16];
    longint start;
    bit     quiet = 0;
    max_cycles = 260000;

    for (int c = 0; c < 4; c++) begin
      desc_t q [$];
      foreach (order[i]) order[i] = i;
      for (int i = 15; i > 0; i--) begin
        int j = range(0, i);
        int t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      foreach (order[i]) void'(build_wl(q, c, order[i], 1500 + 16 * c + order[i], 0, 0, 1, 1, 0));
      foreach (q[i]) lane_q[c].push_back(q[i]);
    end
    push_lanes();

    start = cyc;
    while (!quiet && cyc - last_progress < STUCK_CYCLES / 2) begin
      @(posedge clk);
      quiet = ref_model.outstanding == 0 && ftl_q.size() == 0 && !ftl_busy && bm_idle;
      for (int c = 0; c < 4; c++) if (!fic_idle[c]) quiet = 0;
    end
    $display("planes: cycle %0d, %0d cycles after the first descriptor, %0d handles outstanding", cyc, cyc - start, ref_model.outstanding);

    for (int c = 0; c < 4; c++) begin
      for (int dp = 0; dp < 16; dp++) begin
        int key = wl_key(c, dp >> 1, dp % 2, 1500 + 16 * c + dp, 0);
        if (dp_confirms[c][dp] != 1 || dp_verifies[c][dp] != 1)
          fail($sformatf("planes: ch%0d die %0d plane %0d took %0d program-confirms and %0d read-verifies, expected one each",
                         c, dp >> 1, dp % 2, dp_confirms[c][dp], dp_verifies[c][dp]));
        if (!ref_model.wls.exists(key) || ref_model.wls[key].state != WL_DONE)
          fail($sformatf("planes: %s was not released", key_name(key)));
      end
      $display("planes: channel %0d confirms %p", c, dp_confirms[c]);
      $display("planes: channel %0d verifies %p", c, dp_verifies[c]);
    end
    if (!quiet) begin
      ref_model.dump();
      report();
      $finish;
    end
  endtask

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_rng(seed);
    default_knobs();
    ref_model = new();
    fork
      power_on();
    join_none
    $display("bench: test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": test_workload();
      "retention": test_retention();
      "bounds": test_bounds();
      "rejects": test_rejects();
      "random": test_random(seed);
      "slots": test_slots();
      "faults": test_faults();
      "config_resets": test_config_resets();
      "config_window": test_config_window();
      "planes": test_planes();
      default: begin
        fail($sformatf("unknown test %s", test));
        report();
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
