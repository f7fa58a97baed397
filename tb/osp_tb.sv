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

  // the phase under way and its first cycle, from which it bounds its length
  string  phase = "";
  longint phase_start = 0;

  function automatic void report();
    $display("bench: test %s, %0d cycles, %0d descriptors taken, %0d release words, %0d resets after power-on, %0d breaks of the FTL bound",
             test, cyc, ref_model.accepted, ref_model.releases, reset_from.size(), ref_model.bound_breaks);
    lp_summary();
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

  // CHn_STATUS fields [26:0]; the revision and load pending bits are judged
  // by the load pending monitor
  localparam logic [31:0] STATUS_IDLE = 32'h1000_0000;

  task automatic status_expect(int ch, logic [26:0] fields, string what);
    logic [31:0] data;
    reg_read(reg_addr(REG_CH_STATUS, ch), data);
    if (data[26:0] !== fields) fail($sformatf("CH%0d_STATUS %s reads %h, expected fields [26:0] %h", ch, what, data, fields));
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

  // CHn_STATUS load pending, judged at the ports in every run. A channel is
  // taken to be inside a wordline from the first offer of its first
  // program-setup until its confirm is offered, so a load cannot land
  // meanwhile. The bench cannot see a load land, so it takes the latest
  // landing that the ports allow: once the load's bound has passed, the
  // first moment from which the channel's command port stays quiet (no
  // command offered, no wordline under way) for LOAD_QUIET_CYCLES, plus the
  // 9 cycles by which a newer value may follow.
  localparam real PCLK_NS = 10.0;
  localparam int  LOAD_QUIET_CYCLES = 32;
  localparam int  DEFER_QUIET_CYCLES = 4000;

  logic [1:0] lp_value [4] = '{2'h3, 2'h3, 2'h3, 2'h3};
  real        lp_request_ns [4];
  real        lp_write_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  bit         lp_landed [4];
  real        lp_landing_ns [4];
  int         lp_quiet [4];
  real        lp_quiet_ns [4];
  bit         lp_mid [4];
  bit         lp_waiting [4];
  bit         lp_held [4];
  bit         lp_held_told [4];
  bit         lp_zero_told [4];
  real        lp_start_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  longint     lp_active_cyc [4];
  bit         lp_zero [4];
  longint     lp_zero_cyc [4];
  real        lp_writes_ns [$];
  int         lp_writes_ch [$];
  real        rst_fall_ns = -1.0e9;
  real        rst_rise_ns = -1.0e9;
  real        preset_ready_ns = -1.0e9;
  bit         preset_ready_seen = 0;
  real        apb_setup_ns = 0.0;
  longint     apb_setup_cyc = 0;
  int         lp_reads = 0;
  int         lp_zero_reads = 0;
  int         lp_ones = 0;
  int         lp_deadlines = 0;
  int         lp_kept = 0;
  int         lp_skipped = 0;
  int         lp_violations = 0;

  function automatic real load_bound_ns();
    return 32 * PCLK_NS + 24 * period_ns;
  endfunction

  function automatic real rst_window_ns();
    return 5 * period_ns + 4 * PCLK_NS;
  endfunction

  function automatic void lp_fail(string msg);
    lp_violations++;
    fail({"load pending: ", msg});
  endfunction

  function automatic void lp_request(int ch, real at);
    lp_request_ns[ch] = at;
    lp_landed[ch] = 0;
    lp_quiet[ch] = 0;
    lp_zero[ch] = 0;
    lp_held[ch] = lp_mid[ch];
    lp_held_told[ch] = 0;
  endfunction

  // Each load request of any channel between the landing and the read may
  // hold the next snapshot back. A write more than the load's bound before
  // the landing has started its request by then.
  function automatic real lp_deadline_ns(int ch, real start);
    int k = 0;
    foreach (lp_writes_ns[i])
      if (lp_writes_ch[i] != ch && lp_writes_ns[i] > lp_landing_ns[ch] - load_bound_ns() && lp_writes_ns[i] <= start) k++;
    return lp_landing_ns[ch] + 13 * PCLK_NS + 11 * period_ns + k * (10 * PCLK_NS + 8 * period_ns);
  endfunction

  function automatic void lp_on_write(int ch, logic [1:0] value);
    real now = $realtime;
    lp_value[ch] = value;
    lp_write_ns[ch] = now;
    lp_request(ch, now);
    while (lp_writes_ns.size() > 0 && lp_writes_ns[0] < now - 100000.0) begin
      void'(lp_writes_ns.pop_front());
      void'(lp_writes_ch.pop_front());
    end
    lp_writes_ns.push_back(now);
    lp_writes_ch.push_back(ch);
  endfunction

  function automatic void lp_on_read(int ch, logic [31:0] data);
    real   now = $realtime;
    real   start = apb_setup_ns;
    bit    held_in_reset;
    string why = "";

    if (data[31:28] !== 4'h1) lp_fail($sformatf("CH%0d_STATUS %h reads revision %0d, expected 1", ch, data, data[31:28]));

    // reads that start soon after rst_n falls are outside the rule
    if (rst_fall_ns <= now && start < rst_fall_ns + rst_window_ns()) begin
      lp_skipped++;
      return;
    end
    lp_reads++;

    held_in_reset = rst_rise_ns < rst_fall_ns || rst_rise_ns >= start;
    if (held_in_reset) why = "while rst_n is held";
    else if (lp_held[ch]) why = $sformatf("while ch%0d has had a wordline between its first program-setup and its confirm since the last load request", ch);
    else if (start <= lp_write_ns[ch] + PCLK_NS + 0.5) why = "in the cycle after a write";
    else if (preset_ready_seen && now <= preset_ready_ns + 0.5) why = "as the first access after presetn";
    // a held wordline and a 0 read are each told once, not on every read
    if (why != "") begin
      lp_ones++;
      if (data[27] !== 1'b1 && !(lp_held[ch] && lp_held_told[ch])) begin
        lp_fail($sformatf("CH%0d_STATUS %h reads load pending 0 %s", ch, data, why));
        lp_held_told[ch] = lp_held[ch];
      end
    end

    if (lp_zero[ch] && data[27] === 1'b1 && !lp_zero_told[ch]) begin
      lp_fail($sformatf("CH%0d_STATUS %h reads load pending 1 after a 0 at cycle %0d, with no write or reset since",
                        ch, data, lp_zero_cyc[ch]));
      lp_zero_told[ch] = 1;
    end

    if (lp_landed[ch] && !held_in_reset) begin
      real deadline = lp_deadline_ns(ch, start);
      if (start - PCLK_NS >= deadline) begin
        lp_deadlines++;
        if (data[27] !== 1'b0)
          lp_fail($sformatf("CH%0d_STATUS %h still reads load pending 1 %0.1f ns after the latest landing (%0.1f ns), limit %0.1f ns",
                            ch, data, start - lp_landing_ns[ch], lp_landing_ns[ch], deadline - lp_landing_ns[ch]));
      end
    end

    // Disabled, with no load to come and no port event of the channel that
    // could let a descriptor in, the queue stays deferred.
    if (lp_zero[ch] && !lp_value[ch][0] && apb_setup_cyc - lp_zero_cyc[ch] > DEFER_QUIET_CYCLES
        && apb_setup_cyc - lp_active_cyc[ch] > DEFER_QUIET_CYCLES && data[6:0] != 0) begin
      lp_kept++;
      if (data[13:7] != data[6:0])
        lp_fail($sformatf("CH%0d_STATUS %h: %0d queued and %0d deferred while disabled and quiet, as after a further load",
                          ch, data, data[6:0], data[13:7]));
    end

    if (data[27] === 1'b0) begin
      lp_zero_reads++;
      if (!lp_zero[ch] && !held_in_reset) begin
        lp_zero[ch] = 1;
        lp_zero_told[ch] = 0;
        lp_zero_cyc[ch] = apb_setup_cyc;
        if (!lp_value[ch][0] && lp_start_ns[ch] >= start)
          lp_fail($sformatf("ch%0d started a wordline during the read that found CH%0d_CFG %h loaded", ch, ch, lp_value[ch]));
      end
    end
  endfunction

  function automatic void lp_summary();
    $display("CHECK load_pending reads %0d zero-reads %0d ones %0d deadlines %0d kept %0d skipped %0d violations %0d",
             lp_reads, lp_zero_reads, lp_ones, lp_deadlines, lp_kept, lp_skipped, lp_violations);
    if (lp_reads == 0) fail("load pending: no CHn_STATUS read was judged");
  endfunction

  // resets as seen at the pins
  always @(negedge rst_n) begin
    if ($realtime > 0) begin
      rst_fall_ns = $realtime;
      for (int c = 0; c < 4; c++) begin
        lp_landed[c] = 0;
        lp_zero[c] = 0;
        lp_held[c] = 0;
      end
    end
  end

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    for (int c = 0; c < 4; c++) lp_request(c, $realtime);
  end

  always @(negedge presetn) begin
    preset_ready_seen = 0;
    for (int c = 0; c < 4; c++) begin
      lp_value[c] = 2'h3;
      lp_landed[c] = 0;
      lp_zero[c] = 0;
      lp_held[c] = 0;
    end
  end

  always @(posedge presetn) begin
    for (int c = 0; c < 4; c++) lp_request(c, $realtime);
  end

  // APB transfers
  always @(posedge pclk) begin
    if (presetn === 1'b1) begin
      if (!preset_ready_seen && apb_pready === 1'b1) begin
        preset_ready_seen = 1;
        preset_ready_ns = $realtime;
      end
      if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
        apb_setup_ns = $realtime;
        apb_setup_cyc = cyc;
      end
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
        int ch = int'(apb_paddr[3:2]);
        if (apb_pwrite === 1'b1 && apb_paddr[11:4] == REG_CH_CFG[11:4]) lp_on_write(ch, apb_pwdata[1:0]);
        if (apb_pwrite === 1'b0 && apb_paddr[11:4] == REG_CH_STATUS[11:4]) lp_on_read(ch, apb_prdata);
      end
    end
  end

  // channel ports: wordlines, verifies, releases and the landing estimate
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      cmd_t command;
      bit   offered;
      bit   taken;
      bit   first;
      int   key;
      command = ch_cmd[c];
      offered = ch_cmd_valid[c] === 1'b1 && !$isunknown(command);
      taken = offered && ch_cmd_ready[c] === 1'b1;
      first = offered && !lp_waiting[c];
      if (rst_n !== 1'b1) begin
        lp_mid[c] = 0;
        lp_waiting[c] = 0;
        lp_held[c] = 0;
        continue;
      end
      if (offered || ch_sts_valid[c] === 1'b1) lp_active_cyc[c] = cyc;

      if (first && command.opcode == OP_PROGRAM_SETUP && !lp_mid[c]) begin
        lp_mid[c] = 1;
        lp_start_ns[c] = $realtime;
        if (lp_zero[c] && !lp_value[c][0])
          lp_fail($sformatf("ch%0d starts %s with CH%0d_CFG %h, after load pending read 0 at cycle %0d",
                            c, key_name(cmd_key(c, command)), c, lp_value[c], lp_zero_cyc[c]));
      end
      if (first && command.opcode == OP_READ_VERIFY && lp_zero[c] && !lp_value[c][1]) begin
        key = cmd_key(c, command);
        if (ref_model.wls.exists(key) && ref_model.wls[key].verify_due && ref_model.wls[key].due_cyc >= lp_zero_cyc[c])
          lp_fail($sformatf("read-verify of %s, due at cycle %0d, with CH%0d_CFG %h loaded by cycle %0d",
                            key_name(key), ref_model.wls[key].due_cyc, c, lp_value[c], lp_zero_cyc[c]));
      end
      if (first && command.opcode == OP_PROGRAM_CONFIRM) begin
        lp_mid[c] = 0;
        lp_held[c] = 0;
      end
      lp_waiting[c] = offered && !taken;

      if (!lp_landed[c] && presetn === 1'b1 && $realtime >= lp_request_ns[c] + load_bound_ns()) begin
        if (lp_mid[c] || offered) begin
          lp_quiet[c] = 0;
        end else begin
          if (lp_quiet[c] == 0) lp_quiet_ns[c] = $realtime;
          lp_quiet[c]++;
          if (lp_quiet[c] >= LOAD_QUIET_CYCLES) begin
            lp_landed[c] = 1;
            lp_landing_ns[c] = lp_quiet_ns[c] + 9 * period_ns;
          end
        end
      end
    end

    if (rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b1) lp_active_cyc[desc_data[43:42]] = cyc;

    if (rst_n === 1'b1 && rel_valid === 1'b1 && rel_ready === 1'b1 && !$isunknown(rel_data)) begin
      rel_t r;
      int   ch;
      int   key;
      r = rel_data;
      ch = int'(r.channel);
      lp_active_cyc[ch] = cyc;
      if (r.code != REL_REJECT && r.bitpage == 0 && lp_zero[ch] && lp_value[ch][1] && ref_model.held.exists(int'(r.handle))) begin
        key = ref_model.held[int'(r.handle)].key;
        if (ref_model.wls.exists(key) && ref_model.wls[key].verify_due && ref_model.wls[key].due_cyc >= lp_zero_cyc[ch]
            && !ref_model.wls[key].verify_sent)
          lp_fail($sformatf("%s, due at cycle %0d, released without a read-verify with CH%0d_CFG %h loaded by cycle %0d",
                            key_name(key), ref_model.wls[key].due_cyc, ch, lp_value[ch], lp_zero_cyc[ch]));
      end
    end
  end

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
    knob.rel_limit = 0;
    knob.rel_takes = 0;
    for (int c = 0; c < 4; c++) knob.cmd_hold[c] = 0;
    for (int c = 0; c < 4; c++) knob.cmd_limit[c] = 0;
    for (int c = 0; c < 4; c++) knob.setup_hold[c] = 0;
    for (int c = 0; c < 4; c++) knob.verify_hold[c] = '0;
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

  // idle block and counters, at the end of a run or of one of its phases
  task automatic idle_checks();
    wait_until_quiet();
    cycles(1000);
    for (int c = 0; c < 4; c++) begin
      reg_expect(reg_addr(REG_CH_STATUS, c), STATUS_IDLE, $sformatf("CH%0d_STATUS when idle", c));
      if (fic_pages[c] != fic_setups[c]) fail($sformatf("ch%0d streamed %0d pages for %0d program-setups", c, fic_pages[c], fic_setups[c]));
    end
    check_counters();
    if (knob.bound_kept) begin
      foreach (ref_model.blocks[k])
        if (ref_model.blocks[k].open) fail($sformatf("bench left the block of %s open", key_name(k << 8)));
    end
    if (first_offers < rst_pulses)
      fail($sformatf("only %0d of %0d resets were followed by a descriptor in their first cycle", first_offers, rst_pulses));
  endtask

  task automatic finish_run();
    idle_checks();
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
  // reset value while the channel keeps the configuration it loaded, and
  // every CHn_STATUS read for the load pending monitor
  task automatic preset_check(int ch);
    preset_pulse(range(3, 9));
    reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after presetn");
    reg_expect(reg_addr(REG_CH_CFG, ch), 32'h3, "CHn_CFG after presetn");
    for (int c = 0; c < 4; c++) begin
      logic [31:0] value;
      reg_read(reg_addr(REG_CH_STATUS, c), value);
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
      status_expect(c, 0, "reset value");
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
      status_expect(c, 0, "after a write");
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

  // Load pending (CHn_STATUS [27]) against the wordline boundary, with the
  // other channels streaming.
  // 1. Write-then-revert on channel 3, in two steps. A: the last
  //    program-setup of a TLC wordline is held at the FIC while CH3_CFG is
  //    written 0x0 and then 0x3, so both loads wait for the boundary and a
  //    flag that compares values would read 0. B: the confirm of the next
  //    wordline is held, and the first one's program status makes its
  //    read-verify due behind it. 0x0 and 0x3 are written again, so 0x0
  //    lands with that read-verify pending. After each read of 0 the
  //    channel must behave as 0x3: the next wordline starts, and a wordline
  //    that falls due later is verified.
  // 2. On every channel in turn, a QLC wordline is held at its third
  //    program-setup for 20 us, and CHn_CFG 0x0 is written with reads
  //    right behind it. After the boundary the flag falls, and the complete
  //    wordline that waits must not start until CHn_CFG is 0x3 again, and
  //    then it must.
  // 3. rst_n alone with CHn_STATUS read during the reset, and presetn alone
  //    with a CHn_STATUS read as the first access.
  localparam real HOLD_NS = 20000.0;

  int verified_keys [$];

  task automatic status_read(int ch, output logic [31:0] value);
    reg_read(reg_addr(REG_CH_STATUS, ch), value);
  endtask

  // CHn_CFG write and a CHn_STATUS read in the next cycle, psel kept high
  task automatic cfg_write_status(int ch, logic [1:0] value, output logic [31:0] status);
    int waited = 0;
    while (presetn !== 1'b1) @(posedge pclk);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = reg_addr(REG_CH_CFG, ch);
    apb_pwdata = 32'(value);
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    #1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = reg_addr(REG_CH_STATUS, ch);
    apb_pwdata = 0;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    if (waited >= 1000) fail($sformatf("CH%0d_CFG write and CH%0d_STATUS read never completed", ch, ch));
    status = apb_prdata;
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // told once for each case on a channel
  bit pending_missed [4];

  task automatic expect_pending(int ch, logic [31:0] status, string what);
    if (status[27] !== 1'b1 && !pending_missed[ch]) begin
      fail($sformatf("load_pending: CH%0d_STATUS %h %s, expected load pending 1", ch, status, what));
      pending_missed[ch] = 1;
    end
  endtask

  // polls CHn_STATUS until load pending reads 0, and gives that read's cycle
  task automatic wait_loaded(int ch, string what, output longint at);
    logic [31:0] status;
    int          polls = 0;
    do begin
      at = cyc;
      status_read(ch, status);
      polls++;
    end while (status[27] !== 1'b0 && polls < 200);
    if (status[27] !== 1'b0) fail($sformatf("load_pending: CH%0d_STATUS %h %s, still load pending after %0d reads", ch, status, what, polls));
  endtask

  function automatic void start_lanes(int skip);
    for (int c = 0; c < 4; c++) begin
      if (c == skip) continue;
      fork
        automatic int ch = c;
        lane(ch, 1, 1, 0, 15, 2, 20);
      join_none
    end
  endfunction

  task automatic case_start(int ch);
    pending_missed[ch] = 0;
    while (lanes_running > 0) @(posedge clk);
    wait_channel_quiet(ch);
    start_lanes(ch);
  endtask

  task automatic revert_case(int ch);
    int          dp_first = 1;
    int          dp_second = 6;
    int          block = 3900;
    int          first_key = wl_key(ch, dp_first >> 1, dp_first % 2, block, 0);
    int          second_key = wl_key(ch, dp_second >> 1, dp_second % 2, block + 1, 0);
    int          started;
    int          confirms;
    longint      zero_cyc;
    logic [31:0] status;
    cmd_t        command;

    case_start(ch);

    // A: 0x0 and 0x3 while the first wordline's last program-setup is held
    knob.cmd_takes[ch] = 2;
    knob.cmd_limit[ch] = 1;
    push_wl(ch, dp_first, block, 0, 0, 1, 1);
    while (!(ref_model.wls.exists(first_key) && ref_model.wls[first_key].setups == 2 && fic_setup_waiting[ch])) @(posedge clk);
    $display("load_pending: cycle %0d ch%0d holds bit-page 2 of %s", cyc, ch, key_name(first_key));
    cfg_open(ch, 2'h3);
    cfg_write_status(ch, 2'h0, status);
    expect_pending(ch, status, "in the cycle after CHn_CFG 0x0");
    status_read(ch, status);
    expect_pending(ch, status, "just after CHn_CFG 0x0 with the program-setup held");
    cfg_write_status(ch, 2'h3, status);
    expect_pending(ch, status, "in the cycle after CHn_CFG 0x3");
    repeat (4) begin
      cycles(800);
      status_read(ch, status);
      expect_pending(ch, status, "after 0x0 and 0x3 with the program-setup held");
    end
    confirms = ref_model.program_events[ch].size();
    knob.cmd_takes[ch] = 5;
    while (ref_model.program_events[ch].size() == confirms) @(posedge clk);
    wait_loaded(ch, "after 0x0 and 0x3 and the boundary", zero_cyc);
    ref_model.close_config(ch, 2'h3);
    cfg_closed[ch] = cyc;
    $display("load_pending: cycle %0d CH%0d_STATUS reads load pending 0 after the boundary", zero_cyc, ch);

    // B: the second wordline starts and its confirm is held, so the first
    // one's read-verify cannot be sent once it falls due; 0x0 and 0x3 then
    started = ref_model.start_order[ch].size();
    push_wl(ch, dp_second, block + 1, 0, 0, 1, 1);
    expect_start(ch, started, 4000, "a complete wordline after CHn_CFG 0x0 and 0x3");
    do begin
      @(posedge clk);
      command = ch_cmd[ch];
    end while (!(knob.cmd_takes[ch] == 0 && ch_cmd_valid[ch] === 1'b1 && command.opcode == OP_PROGRAM_CONFIRM
                 && cmd_key(ch, command) == second_key));
    while (!ref_model.wls[first_key].verify_due) @(posedge clk);
    cycles(20);
    if (ref_model.wls[first_key].verify_sent) fail($sformatf("load_pending: read-verify of %s passed the held confirm", key_name(first_key)));
    $display("load_pending: cycle %0d %s due since cycle %0d, its read-verify waiting behind the confirm of %s", cyc,
             key_name(first_key), ref_model.wls[first_key].due_cyc, key_name(second_key));
    cfg_open(ch, 2'h3);
    cfg_write_status(ch, 2'h0, status);
    expect_pending(ch, status, "in the cycle after CHn_CFG 0x0");
    cfg_write_status(ch, 2'h3, status);
    expect_pending(ch, status, "in the cycle after CHn_CFG 0x3");
    wait_loaded(ch, "after 0x0 and 0x3 with the confirm held", zero_cyc);
    ref_model.close_config(ch, 2'h3);
    cfg_closed[ch] = cyc;
    knob.cmd_limit[ch] = 0;
    while (ref_model.wls[first_key].state != WL_DONE) @(posedge clk);
    $display("load_pending: cycle %0d CH%0d_STATUS reads load pending 0; %s was released %s", zero_cyc, ch, key_name(first_key),
             ref_model.wls[first_key].verify_sent ? "after its read-verify" : "without a read-verify, under 0x0");
    verified_keys.push_back(second_key);
  endtask

  task automatic hold_case(int ch);
    int          dp_hold = 2 * ch;
    int          dp_next = 2 * ch + 9;
    int          block = 4000 + 10 * ch;
    int          key = wl_key(ch, dp_hold >> 1, dp_hold % 2, block, 0);
    int          started;
    int          confirms;
    longint      confirm_cyc;
    longint      zero_cyc;
    real         hold_from;
    logic [31:0] status;

    case_start(ch);

    // QLC wordline held at its third program-setup
    knob.cmd_takes[ch] = 2;
    knob.cmd_limit[ch] = 1;
    push_wl(ch, dp_hold, block, 0, 1, 1, 1);
    while (!(ref_model.wls.exists(key) && ref_model.wls[key].setups == 2 && fic_setup_waiting[ch])) @(posedge clk);
    hold_from = $realtime;
    started = ref_model.start_order[ch].size();
    confirms = ref_model.program_events[ch].size();
    $display("load_pending: cycle %0d ch%0d holds bit-page 2 of %s", cyc, ch, key_name(key));

    // Three more reads follow within 10 pclk cycles of the write, where the
    // copy of a snapshot taken before the load's capture would land.
    cfg_open(ch, 2'h0);
    cfg_write_status(ch, 2'h0, status);
    expect_pending(ch, status, "in the cycle after CHn_CFG 0x0");
    repeat (3) begin
      status_read(ch, status);
      expect_pending(ch, status, "just after CHn_CFG 0x0 with the program-setup held");
    end

    // a complete TLC wordline waits on another die-plane
    push_wl(ch, dp_next, block + 1, 0, 0, 1, 1);
    while ($realtime - hold_from < HOLD_NS) begin
      cycles(800);
      status_read(ch, status);
      expect_pending(ch, status, "while the FIC holds the program-setup");
    end
    if (ref_model.program_events[ch].size() != confirms) fail($sformatf("load_pending: ch%0d confirmed during the hold", ch));

    knob.cmd_limit[ch] = 0;
    while (ref_model.program_events[ch].size() == confirms) @(posedge clk);
    confirm_cyc = cyc;
    wait_loaded(ch, "after the held wordline's confirm", zero_cyc);
    ref_model.close_config(ch, 2'h0);
    cfg_closed[ch] = cyc;
    $display("load_pending: ch%0d confirmed at cycle %0d after %0.1f us held; CH%0d_STATUS reads load pending 0 from the read at cycle %0d",
             ch, confirm_cyc, ($realtime - hold_from) / 1000.0, ch, zero_cyc);

    // 0x0 runs: the waiting wordline stays, and the flag stays 0
    repeat (8) begin
      cycles(500);
      status_read(ch, status);
      if (status[27] !== 1'b0) fail($sformatf("load_pending: CH%0d_STATUS %h reads load pending 1 again with CH%0d_CFG 0x0 loaded", ch, status, ch));
    end
    if (ref_model.start_order[ch].size() != started)
      fail($sformatf("load_pending: ch%0d started a wordline after CH%0d_STATUS read load pending 0 with CH%0d_CFG 0x0", ch, ch, ch));

    cfg_open(ch, 2'h3);
    cfg_write_status(ch, 2'h3, status);
    expect_pending(ch, status, "in the cycle after CHn_CFG 0x3");
    wait_loaded(ch, "after CHn_CFG 0x3", zero_cyc);
    ref_model.close_config(ch, 2'h3);
    cfg_closed[ch] = cyc;
    expect_start(ch, started, 4000, "CHn_CFG 0x3 after the hold");
  endtask

  task automatic reset_case();
    logic [31:0] status;
    longint      zero_cyc;
    int          skipped = lp_skipped;
    int          ones = lp_ones;

    wait_until_quiet();
    $display("load_pending: cycle %0d rst_n alone, CHn_STATUS read during the reset", cyc);
    rst_assert();
    lane_q[0].push_back(make_desc(0, 2, 3990, 0, 3, 0, 1));
    push_lanes();
    for (int i = 0; i < 12; i++) status_read(i % 4, status);
    rst_release();
    for (int c = 0; c < 4; c++) wait_loaded(c, "after rst_n alone", zero_cyc);
    if (lp_skipped == skipped || lp_ones == ones)
      fail($sformatf("load_pending: the reads during rst_n gave %0d skipped and %0d judged 1", lp_skipped - skipped, lp_ones - ones));

    $display("load_pending: cycle %0d presetn alone, CH1_STATUS the first access", cyc);
    preset_pulse(4);
    status_read(1, status);
    expect_pending(1, status, "as the first access after presetn");
    for (int c = 0; c < 4; c++) wait_loaded(c, "after presetn alone", zero_cyc);
  endtask

  task automatic test_load_pending();
    max_cycles = 160000;
    knob.prog_min = 300;
    knob.prog_max = 600;
    revert_case(3);
    for (int c = 0; c < 4; c++) hold_case(c);
    wait_until_quiet();
    foreach (verified_keys[i]) begin
      int key = verified_keys[i];
      if (!ref_model.wls.exists(key) || ref_model.wls[key].state != WL_DONE || !ref_model.wls[key].verify_sent)
        fail($sformatf("load_pending: %s was not released after a read-verify", key_name(key)));
    end
    reset_case();
    if (lp_ones == 0 || lp_deadlines == 0 || lp_zero_reads == 0)
      fail($sformatf("load_pending: the monitor judged %0d reads of 1, %0d deadlines and %0d reads of 0", lp_ones, lp_deadlines, lp_zero_reads));
  endtask

  // Release words, first offers and takes at the ports, kept by handle or
  // wordline for the runs below
  logic [1:0] release_code [int];
  longint     setup_take [int];
  longint     confirm_offer [int];
  longint     verify_offer [int];
  bit         offer_waiting [4];

  function automatic void clear_port_records();
    release_code.delete();
    setup_take.delete();
    confirm_offer.delete();
    verify_offer.delete();
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && rel_valid === 1'b1 && rel_ready === 1'b1 && !$isunknown(rel_data))
      release_code[int'(rel_data[15:0])] = rel_data[21:20];
    for (int c = 0; c < 4; c++) begin
      cmd_t command;
      bit   offered;
      int   key;
      command = ch_cmd[c];
      offered = rst_n === 1'b1 && ch_cmd_valid[c] === 1'b1 && !$isunknown(command);
      if (offered) begin
        key = cmd_key(c, command);
        if (!offer_waiting[c] && command.opcode == OP_PROGRAM_CONFIRM) confirm_offer[key] = cyc;
        if (!offer_waiting[c] && command.opcode == OP_READ_VERIFY) verify_offer[key] = cyc;
        if (ch_cmd_ready[c] === 1'b1 && command.opcode == OP_PROGRAM_SETUP) setup_take[key] = cyc;
      end
      offer_waiting[c] = offered && ch_cmd_ready[c] !== 1'b1;
    end
  end

  // The runs below wait on the falling edge of clk and change knobs and
  // timed statuses there, so that the models act on them at a known edge.
  task automatic wait_key(int key, wl_state_e state, int limit, output bit ok);
    longint start = cyc;
    ok = 0;
    while (!ok && cyc - start < limit) begin
      @(negedge clk);
      ok = ref_model.wls.exists(key) && ref_model.wls[key].state >= state;
    end
    if (!ok) fail($sformatf("%s: %s not %s after %0d cycles", phase, key_name(key), state.name(), limit));
  endtask

  // a snapshot is at most about 1 us old when read
  task automatic snapshot_wait();
    cycles(int'(1500.0 / period_ns));
  endtask

  // the handles of a wordline, with the code of each one's release word
  function automatic string release_codes(int key);
    string text = "";
    wl_rec w = ref_model.wls[key];
    for (int bp = 0; bp < w.pages; bp++) begin
      int h = w.handles[bp];
      text = {text, $sformatf(" %0d:%s", h, release_code.exists(h) ? $sformatf("%0d", release_code[h]) : "none")};
    end
    return text;
  endfunction

  // Waits until every accepted handle is released; a run that ends with
  // handles out stops here rather than at the watchdog.
  task automatic wait_released(int limit, string what);
    longint start = cyc;
    while (ref_model.outstanding > 0 && cyc - start < limit) @(negedge clk);
    if (ref_model.outstanding > 0) begin
      foreach (ref_model.held[h])
        if (!ref_model.held[h].released) fail($sformatf("%s: handle %0d of %s never released", what, h, key_name(ref_model.held[h].key)));
      ref_model.dump();
      report();
      $finish;
    end
  endtask

  // Takes n more release words at rel_, with rel_ready low again after the last.
  task automatic take_releases(int n, string what);
    int     target = ref_model.releases + n;
    longint start = cyc;
    @(negedge clk);
    knob.rel_takes = n;
    while (ref_model.releases < target && cyc - start < 2000) @(negedge clk);
    if (ref_model.releases < target) fail($sformatf("%s: %0d of %0d release words taken in 2000 cycles", what, n - (target - ref_model.releases), n));
  endtask

  // One wordline, verified with every other verify held, has some of its
  // release words taken while the rest wait at rel_. A second bit-page 1
  // with a new handle must then be rejected, since the wordline is held for
  // retention until its last word is taken, and the entry must count in
  // CHn_STATUS until then.
  task automatic release_hold_case(int ch, int dp, int block, bit qlc, int taken);
    int          key = wl_key(ch, dp >> 1, dp % 2, block, 0);
    int          pages = qlc ? 4 : 3;
    string       what = $sformatf("release_hold: ch%0d %s wordline with %0d of %0d words taken", ch, qlc ? "QLC" : "TLC", taken, pages);
    int          entries;
    longint      start;
    bit          ok;
    desc_t       copy;
    wl_rec       w;
    logic [31:0] value;
    logic [31:0] counted;
    logic [31:0] rejects;

    // the verify status, and the first word at rel_
    wait_key(key, WL_VERIFYING, 60000, ok);
    if (!ok) return;
    @(negedge clk);
    knob.verify_hold[ch][dp] = 0;
    wait_key(key, WL_VERIFIED, 2000, ok);
    if (!ok) return;
    w = ref_model.wls[key];
    start = cyc;
    while (!(rel_valid === 1'b1 && rel_data[15:0] == 16'(w.handles[0])) && cyc - start < 200) @(negedge clk);
    if (rel_valid !== 1'b1 || rel_data[15:0] != 16'(w.handles[0])) begin
      fail($sformatf("%s: its first release word is not offered at rel_", what));
      return;
    end

    // some words taken, the next one waits
    take_releases(taken, what);
    cycles(20);
    if (rel_valid !== 1'b1 || rel_data[15:0] != 16'(w.handles[taken]))
      fail($sformatf("%s: rel_valid %b rel_data %h, expected the word of bit-page %0d waiting", what, rel_valid, rel_data, taken));

    // a second bit-page 1
    reg_read(reg_addr(REG_CH_REJECTS, ch), rejects);
    copy = make_desc(ch, dp, block, 0, 1, qlc, 1);
    ftl_q.push_back(copy);
    start = cyc;
    while (!ref_model.held.exists(int'(copy.handle)) && cyc - start < 2000) @(negedge clk);
    if (!ref_model.held.exists(int'(copy.handle))) fail($sformatf("%s: the copy of bit-page 1 was not taken at desc_ in 2000 cycles", what));
    snapshot_wait();
    entries = ref_model.retained(ch);
    reg_read(reg_addr(REG_CH_STATUS, ch), value);
    if (value[26:21] != entries || value[20:15] != ref_model.in_slots(ch) || value[6:0] != 0)
      fail($sformatf("%s: CH%0d_STATUS %h with the words waiting and the copy sent: %0d entries in use, %0d open slots, %0d queued, expected %0d, %0d and 0",
                     what, ch, value, value[26:21], value[20:15], value[6:0], entries, ref_model.in_slots(ch)));

    // the rest of the wordline, then the copy's reject
    @(negedge clk);
    knob.rel_limit = 0;
    start = cyc;
    while (!(w.state == WL_DONE && ref_model.held.exists(int'(copy.handle)) && ref_model.held[int'(copy.handle)].released)
           && cyc - start < 4000) @(negedge clk);
    @(negedge clk);
    knob.rel_takes = 0;
    knob.rel_limit = 1;
    if (w.state != WL_DONE) fail($sformatf("%s: %0d of its words released", what, w.released));
    if (!release_code.exists(int'(copy.handle)))
      fail($sformatf("%s: the copy of bit-page 1 (handle %0d) has no release word 4000 cycles after the wordline's words were let go",
                     what, copy.handle));
    else if (release_code[int'(copy.handle)] != REL_REJECT)
      fail($sformatf("%s: the copy of bit-page 1 (handle %0d) released with code %0d, expected %0d",
                     what, copy.handle, release_code[int'(copy.handle)], REL_REJECT));

    snapshot_wait();
    reg_read(reg_addr(REG_CH_REJECTS, ch), counted);
    if (counted != rejects + 1) fail($sformatf("%s: CH%0d_REJECTS reads %0d after the copy, expected %0d", what, ch, counted, rejects + 1));
    reg_read(reg_addr(REG_CH_STATUS, ch), value);
    if (value[26:21] != ref_model.retained(ch) || value[20:15] != ref_model.in_slots(ch))
      fail($sformatf("%s: CH%0d_STATUS %h once released: %0d entries in use, %0d open slots, expected %0d and %0d",
                     what, ch, value, value[26:21], value[20:15], ref_model.retained(ch), ref_model.in_slots(ch)));
    $display("%s: cycle %0d %s released, %0d entries in use while its words waited, copy handle %0d released with code %0d, CH%0d_REJECTS %0d",
             what, cyc, key_name(key), entries, copy.handle, release_code.exists(int'(copy.handle)) ? int'(release_code[int'(copy.handle)]) : -1,
             ch, counted);
  endtask

  // Duplicates while the last release words of their wordline wait at rel_,
  // on every channel: TLC wordlines with one and two of three words taken,
  // QLC with two and three of four, each case on two channels. Both
  // wordlines of a channel are sent at once on two die-planes, and their
  // verify statuses are held, so that the cases take rel_ one at a time.
  task automatic test_release_hold();
    bit qlc [4][2] = '{'{0, 1}, '{0, 1}, '{1, 0}, '{1, 0}};
    int taken [4][2] = '{'{1, 2}, '{2, 3}, '{2, 1}, '{3, 2}};
    int dp [2] = '{5, 6};
    phase = "release_hold";
    max_cycles = phase_start + 90000;
    clear_port_records();
    knob.prog_min = 300;
    knob.prog_max = 500;
    knob.verify_min = 100;
    knob.verify_max = 200;
    knob.rel_limit = 1;
    knob.rel_takes = 0;
    for (int c = 0; c < 4; c++) knob.verify_hold[c] = '1;

    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 2; k++) push_wl(c, dp[k], 40 + k, 0, qlc[c][k], 1);
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 4; c++) release_hold_case(c, dp[k], 40 + k, qlc[c][k], taken[c][k]);

    for (int c = 0; c < 4; c++) knob.verify_hold[c] = '0;
    knob.rel_limit = 0;
    wait_released(20000, "release_hold");
  endtask

  function automatic logic [15:0] status_for(int dp, bit verify, bit failed);
    logic [15:0] s = '0;
    s[2:0] = 3'(dp >> 1);
    s[3] = dp[0];
    s[4] = verify;
    s[5] = failed;
    return s;
  endfunction

  // kept in cycle order, since planes plans confirms and read-verifies apart
  function automatic void queue_status(int ch, int dp, bit verify, bit failed, longint at, bit ends);
    timed_status_t t;
    int            i = timed_status[ch].size();
    t.word = status_for(dp, verify, failed);
    t.cycle = at;
    t.ends_operation = ends;
    while (i > 0 && timed_status[ch][i - 1].cycle > at) i--;
    if (i > 0 && timed_status[ch][i - 1].cycle == at)
      fail($sformatf("%s: ch%0d has two statuses planned for cycle %0d", phase, ch, at));
    timed_status[ch].insert(i, t);
  endfunction

  // A last TLC wordline whose bit-page 2 the FIC holds at the command port
  task automatic hold_last_setup(int ch, int dp, int block, output bit ok);
    int     key = wl_key(ch, dp >> 1, dp % 2, block, 0);
    longint start = cyc;
    knob.cmd_takes[ch] = 2;
    knob.cmd_limit[ch] = 1;
    push_wl(ch, dp, block, 0, 0, 1);
    ok = 0;
    while (!ok && cyc - start < 20000) begin
      @(negedge clk);
      ok = ref_model.wls.exists(key) && ref_model.wls[key].setups == 2 && fic_setup_waiting[ch];
    end
    if (!ok) fail($sformatf("%s: %s bit-page 2 not held at the command port", phase, key_name(key)));
    cycles(10);
  endtask

  // The held program-setup is taken in the cycle given back. Statuses for
  // cycles from the one after the call on may be queued before release_setup.
  task automatic plan_release(output longint at);
    @(negedge clk);
    at = cyc + 4;
  endtask

  task automatic release_setup(int ch, longint at);
    while (cyc < at - 1) @(negedge clk);
    knob.cmd_limit[ch] = 0;
  endtask

  task automatic expect_offer(ref longint offers [int], input int key, input longint at, input bit verify);
    longint start = cyc;
    while (!offers.exists(key) && cyc - start < 500) @(negedge clk);
    if (!offers.exists(key)) fail($sformatf("%s: no %s of %s within 500 cycles", phase, kind_name(verify, 1), key_name(key)));
    else if (offers[key] != at)
      fail($sformatf("%s: %s of %s first offered in cycle %0d, expected cycle %0d as measured on the first wordline", phase,
                     kind_name(verify, 1), key_name(key), offers[key], at));
  endtask

  // Names for messages. Task-local strings are kept out of the forked
  // channel task below, because Verilator shares them between its calls.
  function automatic string early_name(int ch);
    return $sformatf("early_status: ch%0d", ch);
  endfunction

  function automatic string kind_name(bit verify, bit command);
    if (command) return verify ? "read-verify" : "program-confirm";
    return verify ? "verify" : "program";
  endfunction

  // One channel: a first wordline measures the cycles from the take of its
  // held last program-setup to the confirm's first offer (d), and from its
  // program status to the read-verify's first offer (l). Even channels
  // then get verify statuses with the fail bit in the two cycles before the
  // read-verify of the second wordline is first offered, and odd channels
  // program statuses with the fail bit in the two cycles before its confirm
  // is. Both must be ignored. A third wordline gets a passing program status
  // in the first cycle of its confirm's offer and a failing verify status in
  // the first cycle of its read-verify's offer, both of which are taken.
  task automatic early_status_channel(int ch);
    int     first = wl_key(ch, 2, 0, 700, 0);
    int     second = wl_key(ch, 6, 1, 701, 0);
    int     third = wl_key(ch, 4, 1, 702, 0);
    bit     verify_kind = ch % 2 == 0;
    longint taken_at;
    longint start;
    longint program_at;
    longint d;
    longint l;
    bit     ok;

    // first wordline: d
    hold_last_setup(ch, 4, 700, ok);
    if (!ok) return;
    plan_release(taken_at);
    release_setup(ch, taken_at);
    start = cyc;
    while (!confirm_offer.exists(first) && cyc - start < 500) @(negedge clk);
    if (!confirm_offer.exists(first) || setup_take[first] != taken_at) begin
      fail($sformatf("%s: bit-page 2 of %s taken in cycle %0d, expected %0d, confirm %0s", early_name(ch), key_name(first), setup_take[first], taken_at,
                     confirm_offer.exists(first) ? "offered" : "not offered"));
      return;
    end
    d = confirm_offer[first] - taken_at;

    // second wordline: program statuses before its confirm on odd channels
    hold_last_setup(ch, 13, 701, ok);
    if (!ok) return;
    plan_release(taken_at);
    if (!verify_kind) begin
      queue_status(ch, 13, 0, 1, taken_at + d - 2, 0);
      queue_status(ch, 13, 0, 1, taken_at + d - 1, 0);
    end
    release_setup(ch, taken_at);
    expect_offer(confirm_offer, second, taken_at + d, 0);

    // first wordline: l, from its program status to its read-verify
    wait_key(first, WL_PROGRAMMED, 40000, ok);
    if (!ok) return;
    start = cyc;
    while (!verify_offer.exists(first) && cyc - start < 500) @(negedge clk);
    if (!verify_offer.exists(first)) begin
      fail($sformatf("%s: no read-verify of %s within 500 cycles of its program status", early_name(ch), key_name(first)));
      return;
    end
    l = verify_offer[first] - ref_model.wls[first].prog_cyc;
    $display("%s: cycle %0d, %0d cycles from the last program-setup's take to the confirm, %0d from the program status to the read-verify",
             early_name(ch), cyc, d, l);
    if (l < 4) begin
      fail($sformatf("%s: read-verify %0d cycles after the program status, too soon to place two statuses before it", early_name(ch), l));
      return;
    end
    wait_key(first, WL_DONE, 4000, ok);
    if (!ok) return;

    // third wordline: statuses in the first cycle of each offer
    hold_last_setup(ch, 9, 702, ok);
    if (!ok) return;
    plan_release(taken_at);
    queue_status(ch, 9, 0, 0, taken_at + d, 1);
    queue_status(ch, 9, 1, 1, taken_at + d + l, 1);
    release_setup(ch, taken_at);
    expect_offer(confirm_offer, third, taken_at + d, 0);
    expect_offer(verify_offer, third, taken_at + d + l, 1);
    wait_key(third, WL_DONE, 4000, ok);
    if (!ok) return;
    $display("%s: cycle %0d %s released with codes%s after statuses in the first cycles of its offers", early_name(ch), cyc, key_name(third),
             release_codes(third));

    // second wordline: verify statuses before its read-verify on even channels
    wait_key(second, WL_PROGRAMMED, 40000, ok);
    if (!ok) return;
    if (!ref_model.wls[second].prog_done) begin
      fail($sformatf("%s: %s reached %s without a program status from the FIC", early_name(ch), key_name(second), ref_model.wls[second].state.name()));
      return;
    end
    program_at = ref_model.wls[second].prog_cyc;
    if (verify_kind) begin
      queue_status(ch, 13, 1, 1, program_at + l - 2, 0);
      queue_status(ch, 13, 1, 1, program_at + l - 1, 0);
    end
    expect_offer(verify_offer, second, program_at + l, 1);
    wait_key(second, WL_DONE, 4000, ok);
    if (!ok) return;
    $display("%s: cycle %0d %s released with codes%s after %s statuses with the fail bit 2 and 1 cycles before the first offer of its %s",
             early_name(ch), cyc, key_name(second), release_codes(second), kind_name(verify_kind, 0), kind_name(verify_kind, 1));
  endtask

  // Statuses around the first offer of a program-confirm or read-verify, on
  // every channel, with the FIC holding each wordline's last program-setup
  // until a planned cycle
  int channels_running = 0;

  task automatic test_early_status();
    logic [31:0] value;
    logic [31:0] fails [4];
    phase = "early_status";
    max_cycles = phase_start + 70000;
    clear_port_records();
    knob.prog_min = 300;
    knob.prog_max = 500;
    knob.verify_min = 100;
    knob.verify_max = 200;

    // CHn_FAILS as the phase begins
    for (int c = 0; c < 4; c++) reg_read(reg_addr(REG_CH_FAILS, c), fails[c]);

    for (int c = 0; c < 4; c++) begin
      channels_running++;
      fork
        automatic int ch = c;
        begin
          early_status_channel(ch);
          channels_running--;
        end
      join_none
    end
    while (channels_running > 0) @(posedge clk);

    wait_released(20000, "early_status");
    snapshot_wait();
    for (int c = 0; c < 4; c++) begin
      reg_read(reg_addr(REG_CH_FAILS, c), value);
      if (value != fails[c] + 1)
        fail($sformatf("early_status: CH%0d_FAILS reads %0d, expected %0d for the third wordline, whose read-verify took the failing status",
                       c, value, fails[c] + 1));
    end
  endtask

  // One TLC wordline on each of the 16 die-planes of every channel, each the
  // only and last wordline of its block, so that each is programmed at once
  // and verified after its own program status. The die-planes are sent in a
  // shuffled order on each channel. A die-plane that misses its status
  // leaves its wordline in flight, so the run stops waiting well inside the
  // stuck watchdog and names it.
  //
  // Every wordline also sees a program status with the fail bit in the cycle
  // before its program-confirm is first offered, and a verify status with
  // the fail bit in the cycle before its read-verify is first offered. Both
  // must be ignored. The FIC holds the last program-setup of each wordline
  // until a planned cycle, as in early_status. A first wordline on each
  // channel, in a block of its own on the die-plane sent last, measures the
  // cycles from the held setup's take to the confirm's first offer (d) and
  // from the program status to the read-verify's first offer (l). It gets no
  // early statuses itself.
  int       planes_key [4][16];
  int       planes_first [4];
  longint   planes_d [4];
  longint   planes_l [4];
  bit       planes_confirm_early [int];
  bit       planes_verify_early [int];

  // one held setup for each of the 17 wordlines
  task automatic planes_confirms(int ch);
    for (int n = 0; n < 17; n++) begin
      cmd_t   command;
      int     key;
      int     dp;
      bit     first;
      longint at;
      longint start;
      while (!(knob.cmd_limit[ch] && fic_setup_waiting[ch])) @(negedge clk);
      command = ch_cmd[ch];
      key = cmd_key(ch, command);
      dp = int'(command.die) * 2 + int'(command.plane);
      first = key == planes_first[ch];
      if (command.bitpage != 2)
        fail($sformatf("planes: bit-page %0d of %s held at the command port, expected bit-page 2", command.bitpage, key_name(key)));

      // failing program status, then the take
      plan_release(at);
      if (!first && planes_d[ch] > 0) queue_status(ch, dp, 0, 1, at + planes_d[ch] - 1, 0);
      else if (!first) fail($sformatf("planes: %s held before the first wordline gave the confirm's latency", key_name(key)));
      release_setup(ch, at);

      // confirm's first offer
      start = cyc;
      while (!confirm_offer.exists(key) && cyc - start < 500) @(negedge clk);
      if (!setup_take.exists(key) || setup_take[key] != at || !confirm_offer.exists(key)) begin
        fail($sformatf("planes: bit-page 2 of %s taken in cycle %0d, expected %0d, confirm %0s", key_name(key),
                       setup_take.exists(key) ? setup_take[key] : -1, at, confirm_offer.exists(key) ? "offered" : "not offered"));
        continue;
      end
      if (first) begin
        planes_d[ch] = confirm_offer[key] - at;
        continue;
      end
      expect_offer(confirm_offer, key, at + planes_d[ch], 0);
      if (confirm_offer[key] == at + planes_d[ch]) planes_confirm_early[key] = 1;
    end
  endtask

  // A program status seen on the port is looked up in the reference model a
  // cycle later. Only the FIC's own ones are found there, not the failing
  // ones that planes_confirms sends.
  task automatic planes_verifies(int ch);
    int     first_dp = (planes_first[ch] >> 20) & 15;
    longint seen = -1;
    int     seen_dp = 0;
    longint first_status = -1;
    int     planned_key [$];
    longint planned_at [$];
    int     done = 0;
    while (done < 17) begin
      @(negedge clk);

      // program status of the cycle before
      if (seen >= 0) begin
        int key = planes_key[ch][seen_dp];
        if (seen_dp == first_dp && ref_model.wls.exists(planes_first[ch]) && ref_model.wls[planes_first[ch]].prog_cyc == seen)
          key = planes_first[ch];
        if (ref_model.wls.exists(key) && ref_model.wls[key].prog_done && ref_model.wls[key].prog_cyc == seen) begin
          if (key == planes_first[ch]) begin
            first_status = seen;
          end else if (planes_l[ch] < 3) begin
            fail($sformatf("planes: program status of %s with no usable read-verify latency (%0d cycles)", key_name(key), planes_l[ch]));
            done++;
          end else begin
            queue_status(ch, seen_dp, 1, 1, seen + planes_l[ch] - 1, 0);
            planned_key.push_back(key);
            planned_at.push_back(seen + planes_l[ch]);
          end
        end
        seen = -1;
      end
      if (ch_sts_valid[ch] === 1'b1 && ch_sts[ch][4] === 1'b0) begin
        seen = cyc;
        seen_dp = int'(ch_sts[ch][2:0]) * 2 + int'(ch_sts[ch][3]);
      end

      // read-verify offers
      if (first_status >= 0 && verify_offer.exists(planes_first[ch])) begin
        planes_l[ch] = verify_offer[planes_first[ch]] - first_status;
        first_status = -1;
        done++;
      end

      if (planned_key.size() > 0 && (verify_offer.exists(planned_key[0]) || cyc > planned_at[0] + 500)) begin
        int     key = planned_key.pop_front();
        longint at = planned_at.pop_front();
        expect_offer(verify_offer, key, at, 1);
        if (verify_offer.exists(key) && verify_offer[key] == at) planes_verify_early[key] = 1;
        done++;
      end
    end
  endtask

  task automatic test_planes();
    int     order [16];
    longint start;
    bit     quiet = 0;
    max_cycles = 260000;
    for (int c = 0; c < 4; c++) knob.setup_hold[c] = 1;

    // shuffled die-planes, behind the first wordline
    for (int c = 0; c < 4; c++) begin
      desc_t q [$];
      desc_t first [$];
      foreach (order[i]) order[i] = i;
      for (int i = 15; i > 0; i--) begin
        int j = range(0, i);
        int t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      foreach (order[i]) begin
        planes_key[c][order[i]] = wl_key(c, order[i] >> 1, order[i] % 2, 1500 + 16 * c + order[i], 0);
        void'(build_wl(q, c, order[i], 1500 + 16 * c + order[i], 0, 0, 1, 1, 0));
      end
      planes_first[c] = wl_key(c, order[15] >> 1, order[15] % 2, 1490 + c, 0);
      void'(build_wl(first, c, order[15], 1490 + c, 0, 0, 1, 1, 0));
      foreach (first[i]) lane_q[c].push_back(first[i]);
      foreach (q[i]) lane_q[c].push_back(q[i]);
      planes_d[c] = -1;
      planes_l[c] = -1;
    end

    for (int c = 0; c < 4; c++) begin
      fork
        automatic int ch = c;
        planes_confirms(ch);
        planes_verifies(ch);
      join_none
    end
    push_lanes();

    start = cyc;
    while (!quiet && cyc - last_progress < STUCK_CYCLES / 2) begin
      @(posedge clk);
      quiet = ref_model.outstanding == 0 && ftl_q.size() == 0 && !ftl_busy && bm_idle;
      for (int c = 0; c < 4; c++) if (!fic_idle[c]) quiet = 0;
    end
    $display("planes: cycle %0d, %0d cycles after the first descriptor, %0d handles outstanding", cyc, cyc - start, ref_model.outstanding);

    // counts, releases and early statuses
    for (int c = 0; c < 4; c++) begin
      int early = 0;
      if (!ref_model.wls.exists(planes_first[c]) || ref_model.wls[planes_first[c]].state != WL_DONE)
        fail($sformatf("planes: %s was not released", key_name(planes_first[c])));
      for (int dp = 0; dp < 16; dp++) begin
        int key = planes_key[c][dp];
        bit passed;
        int expected = dp == ((planes_first[c] >> 20) & 15) ? 2 : 1;
        if (dp_confirms[c][dp] != expected || dp_verifies[c][dp] != expected)
          fail($sformatf("planes: ch%0d die %0d plane %0d took %0d program-confirms and %0d read-verifies, expected %0d each",
                         c, dp >> 1, dp % 2, dp_confirms[c][dp], dp_verifies[c][dp], expected));
        if (!ref_model.wls.exists(key) || ref_model.wls[key].state != WL_DONE) begin
          fail($sformatf("planes: %s was not released", key_name(key)));
          continue;
        end
        if (!ref_model.wls[key].prog_done)
          fail($sformatf("planes: %s released without a program status from the FIC", key_name(key)));
        passed = 1;
        for (int bp = 0; bp < 3; bp++) begin
          int h = ref_model.wls[key].handles[bp];
          if (!release_code.exists(h) || release_code[h] != REL_PASS) passed = 0;
        end
        if (!passed) fail($sformatf("planes: %s released with codes%s, expected %0d for each", key_name(key), release_codes(key), REL_PASS));
        if (!planes_confirm_early.exists(key))
          fail($sformatf("planes: %s had no failing program status in the cycle before its program-confirm's first offer", key_name(key)));
        if (!planes_verify_early.exists(key))
          fail($sformatf("planes: %s had no failing verify status in the cycle before its read-verify's first offer", key_name(key)));
        if (planes_confirm_early.exists(key) && planes_verify_early.exists(key)) early++;
      end
      $display("planes: channel %0d confirms %p", c, dp_confirms[c]);
      $display("planes: channel %0d verifies %p", c, dp_verifies[c]);
      $display("planes: channel %0d confirm %0d cycles after the held setup's take, read-verify %0d after the program status, %0d of 16 wordlines with both early statuses",
               c, planes_d[c], planes_l[c], early);
    end
    if (!quiet) begin
      ref_model.dump();
      report();
      $finish;
    end
  endtask

  // rst_n alone ahead of the next phase of a run, with a lone TLC bit-page 3
  // offered in its first cycle. The phase starts once that reject is back and
  // the registers show a snapshot taken after the reset.
  task automatic next_phase(string name);
    phase_start = cyc;
    default_knobs();
    $display("%s: cycle %0d rst_n alone ahead of %s", test, cyc, name);
    rst_assert();
    for (int c = 0; c < 4; c++) lane_q[c].push_back(make_desc(c, 2, 71, 0, 3, 0, 1));
    push_lanes();
    rst_release();
    wait_until_quiet();
    snapshot_wait();
  endtask

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    phase = test;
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
      // The FTL faults, then early_status and release_hold, each after rst_n
      // alone. release_hold goes last because a block that fails it can
      // reach the bench's stop at 30 errors before early_status has run.
      "faults": begin
        test_faults();
        idle_checks();
        next_phase("early_status");
        test_early_status();
        idle_checks();
        next_phase("release_hold");
        test_release_hold();
      end
      "config_resets": test_config_resets();
      "config_window": test_config_window();
      "planes": test_planes();
      "load_pending": test_load_pending();
      "release_hold": test_release_hold();
      "early_status": test_early_status();
      default: begin
        fail($sformatf("unknown test %s", test));
        report();
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
