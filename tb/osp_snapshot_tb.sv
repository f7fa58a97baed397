// Status snapshot and configuration handshakes across rst_n pulses
module osp_snapshot_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import osp_pkg::*;

  // clocks and resets
  real  period_ns = 1.111;
  real  pclk_ns = 10.0;
  real  pclk_shift = 0.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic             clk_reset_n;
  logic             pclk_reset_n;
  logic             reset_config;
  logic             reset_status;

  // APB
  logic             apb_psel = 0;
  logic             apb_penable = 0;
  logic             apb_pwrite = 0;
  logic [11:0]      apb_paddr = 0;
  logic [31:0]      apb_pwdata = 0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

  // between the units
  logic             cfg_request;
  logic [3:0][1:0]  cfg_request_data;
  logic [3:0]       cfg_request_mask;
  logic             cfg_acknowledge;
  logic             cfg_reload;
  logic [3:0]       cfg_valid;
  logic [3:0][1:0]  cfg_data;
  logic [3:0]       cfg_ack = '0;
  logic [3:0]       load_pending;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic [3:0][26:0] snapshot_status;
  logic [3:0]       snapshot_load_pending;
  logic [3:0][31:0] snapshot_rejects;
  logic [3:0][31:0] snapshot_fails;
  logic [3:0][31:0] snapshot_programs;

  // status inputs
  logic [31:0]      stamp = 0;
  logic [3:0][6:0]  queued;
  logic [3:0][6:0]  deferred;
  logic [3:0]       stall;
  logic [3:0][5:0]  open_slots;
  logic [3:0][5:0]  entries_used;
  logic [3:0]       count_program;
  logic [3:0]       count_reject;
  logic [3:0]       count_fail;

  // reset synchronizers and the top's reset flops
  osp_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (1'b0),
    .reset_n     (clk_reset_n)
  );

  osp_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .test_mode   (1'b0),
    .reset_n     (pclk_reset_n)
  );

  always_ff @(posedge clk) begin
    reset_config <= !clk_reset_n;
    reset_status <= !clk_reset_n;
  end

  osp_apb u_apb (
    .pclk                  (pclk),
    .reset                 (!pclk_reset_n),
    .scan_en               (1'b0),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .cfg_request           (cfg_request),
    .cfg_request_data      (cfg_request_data),
    .cfg_request_mask      (cfg_request_mask),
    .cfg_acknowledge       (cfg_acknowledge),
    .cfg_reload            (cfg_reload),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_status       (snapshot_status),
    .snapshot_load_pending (snapshot_load_pending),
    .snapshot_rejects      (snapshot_rejects),
    .snapshot_fails        (snapshot_fails),
    .snapshot_programs     (snapshot_programs)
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
    .clk                   (clk),
    .reset                 (reset_status),
    .scan_en               (1'b0),
    .queued                (queued),
    .deferred              (deferred),
    .stall                 (stall),
    .open_slots            (open_slots),
    .entries_used          (entries_used),
    .load_pending          (load_pending),
    .count_program         (count_program),
    .count_reject          (count_reject),
    .count_fail            (count_fail),
    .request               (snapshot_request),
    .acknowledge           (snapshot_acknowledge),
    .snapshot_status       (snapshot_status),
    .snapshot_load_pending (snapshot_load_pending),
    .snapshot_rejects      (snapshot_rejects),
    .snapshot_fails        (snapshot_fails),
    .snapshot_programs     (snapshot_programs)
  );

  // The status fields follow a free-running count, so that every capture
  // changes the holding registers and shows as a change.
  always @(posedge clk) stamp <= stamp + 1;

  for (genvar n = 0; n < 4; n++) begin : g_inputs
    assign queued[n] = stamp[6:0] ^ 7'(n);
    assign deferred[n] = stamp[13:7];
    assign stall[n] = stamp[14];
    assign open_slots[n] = stamp[20:15];
    assign entries_used[n] = stamp[26:21];
    assign count_program[n] = 1'b1;
    assign count_reject[n] = stamp[n];
    assign count_fail[n] = stamp[n + 4];
  end

  // partitions: each offered load is taken three cycles after it appears
  int ack_wait [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset_config || !cfg_valid[n] || cfg_ack[n]) begin
        cfg_ack[n] <= 1'b0;
        ack_wait[n] = 3;
      end else if (ack_wait[n] > 0) begin
        ack_wait[n]--;
      end else begin
        cfg_ack[n] <= 1'b1;
      end
    end
  end

  // clocks: pclk moves by pclk_shift once after each trial, so that the
  // trials meet clk in many phases
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    #3.7183;
    forever begin
      pclk = 1;
      #(pclk_ns / 2.0);
      pclk = 0;
      #(pclk_ns / 2.0 + pclk_shift);
      pclk_shift = 0.0;
    end
  end

  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30) $display("BENCH FAIL: %0.3f ns: %s", $realtime, msg);
  endfunction

  // Snapshot captures, seen as changes of the holding registers, counted
  // from each rise of the request. A change in the same instant as a rise
  // belongs to the request before. Changes before the first request come
  // from unknown values at power-on and are not judged.
  int  requests = 0;
  int  captures = 0;
  int  since_request = 0;
  int  second_captures = 0;
  real request_ns = 0.0;
  real change_ns = 0.0;
  real rise_ns = -1.0e9;
  int  trial = 0;
  int  trial_length = 0;
  int  trial_anchor = 0;
  int  anchor_trials [4] = '{0, 0, 0, 0};
  int  anchor_seconds [4] = '{0, 0, 0, 0};
  bit  seconds_by_length [4][int];

  always @(posedge snapshot_request) begin
    requests++;
    since_request = 0;
    request_ns = $realtime;
  end

  always @(snapshot_status) begin
    captures++;
    change_ns = $realtime;
    if (requests > 0 && $realtime > request_ns) since_request++;
    if (since_request > 1) begin
      second_captures++;
      anchor_seconds[trial_anchor]++;
      seconds_by_length[trial_anchor][trial_length] = 1;
      fail($sformatf("trial %0d (rst_n low %0d cycles): capture %0d of the request raised at %0.3f ns, %0.3f ns after rst_n rose",
                     trial, trial_length, since_request, request_ns, $realtime - rise_ns));
    end
  end

  // The copy takes the holding registers at this pclk edge. They must have
  // been still since their capture, and at least for the clk period that
  // bounds the crossing.
  int  copies = 0;
  int  late_copies = 0;
  real copy_margin = 1.0e9;

  always @(posedge pclk) begin
    if (pclk_reset_n === 1'b1 && u_apb.copy === 1'b1) begin
      copies++;
      if ($realtime - change_ns < copy_margin) copy_margin = $realtime - change_ns;
      if ($realtime - change_ns < period_ns) begin
        late_copies++;
        fail($sformatf("trial %0d (rst_n low %0d cycles): holding registers changed %0.3f ns before the copy edge",
                       trial, trial_length, $realtime - change_ns));
      end
    end
  end

  // configuration captures, counted from each rise of its request
  int cfg_requests = 0;
  int cfg_captures = 0;
  int cfg_since_request = 0;

  always @(posedge cfg_request) begin
    cfg_requests++;
    cfg_since_request = 0;
  end

  always @(posedge clk) begin
    if (u_config.capture === 1'b1) begin
      cfg_captures++;
      cfg_since_request++;
      if (cfg_since_request > 1)
        fail($sformatf("trial %0d (rst_n low %0d cycles): configuration capture %0d of one request", trial, trial_length, cfg_since_request));
    end
  end

  // requests still high when the units leave reset
  int  hazards = 0;
  int  cfg_hazards = 0;
  bit  in_reset = 1;

  always @(posedge clk) begin
    if (reset_status === 1'b1) in_reset = 1;
    else if (in_reset) begin
      in_reset = 0;
      if (snapshot_request === 1'b1) hazards++;
      if (cfg_request === 1'b1) cfg_hazards++;
    end
  end

  // APB write, as the bench's own master
  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_pwrite = 1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // waits for three copies after the last reset, so that the handshakes
  // are running again
  task automatic wait_running();
    int  first = copies;
    real start = $realtime;
    while (copies < first + 3 && $realtime - start < 5000.0) @(posedge pclk);
    if (copies < first + 3) fail($sformatf("trial %0d: %0d snapshot copies in 5 us after rst_n", trial, copies - first));
  endtask

  typedef enum int {COPY_DUE, ACKNOWLEDGE, REQUEST, CONFIG} anchor_e;

  function automatic string anchor_summary(int anchor);
    string text;
    text = $sformatf("%s: %0d trials, %0d second captures", anchor_name(anchor), anchor_trials[anchor], anchor_seconds[anchor]);
    if (seconds_by_length[anchor].num() > 0) text = {text, ", with rst_n low"};
    foreach (seconds_by_length[anchor][n]) text = {text, $sformatf(" %0d", n)};
    return text;
  endfunction

  function automatic string anchor_name(int anchor);
    case (anchor)
      COPY_DUE: return "the acknowledge reached pclk, copy due";
      ACKNOWLEDGE: return "the clk side acknowledged";
      REQUEST: return "the snapshot request rose";
      default: return "a CHn_CFG request rose";
    endcase
  endfunction

  // One rst_n pulse of length clk cycles, falling offset ns after the anchor
  task automatic pulse(anchor_e anchor, int length, real offset);
    wait_running();
    trial++;
    trial_length = length;
    trial_anchor = int'(anchor);
    anchor_trials[anchor]++;
    case (anchor)
      // the pclk side has seen the acknowledge, so the copy comes at the next edge
      COPY_DUE: begin
        do begin
          @(posedge pclk);
          #0.01;
        end while (u_apb.copy !== 1'b1);
      end
      ACKNOWLEDGE: @(posedge snapshot_acknowledge);
      REQUEST: @(posedge snapshot_request);
      CONFIG: begin
        fork
          apb_write(REG_CH_CFG + 12'(4 * (trial % 4)), 32'h3);
        join_none
        @(posedge cfg_request);
      end
    endcase
    #(offset);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #0.29;
    rst_n = 1;
    rise_ns = $realtime;
    pclk_shift = 0.137;
  endtask

  initial begin : main
    int  limit_us = 5000;

    // power-on
    fork
      begin
        repeat (16) @(posedge clk);
        #0.31;
        rst_n = 1;
        rise_ns = $realtime;
      end
      begin
        repeat (4) @(posedge pclk);
        #1.13;
        presetn = 1;
      end
    join
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("run passed its limit of %0d us", limit_us));
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(1, "snapshot handshake bench stuck");
      end
    join_none

    for (int length = 2; length <= 20; length++) begin
      for (int k = 0; k < 10; k++) pulse(COPY_DUE, length, k * pclk_ns / 10.0);
      for (int k = 0; k < 16; k++) pulse(ACKNOWLEDGE, length, k * 1.5);
      for (int k = 0; k < 4; k++) pulse(REQUEST, length, k * 3.0);
      for (int k = 0; k < 4; k++) pulse(CONFIG, length, k * 3.0);
    end
    wait_running();

    $display("snapshot: %0d trials, rst_n low 2 to 20 clk cycles, %0d with the snapshot request high as the clk side left reset",
             trial, hazards);
    $display("snapshot: %0d requests, %0d captures, %0d second captures of a request, %0d copies, %0d of them within a clk period of a capture",
             requests, captures, second_captures, copies, late_copies);
    $display("snapshot: every copy %0.3f ns or more after the last capture", copy_margin);
    $display("snapshot: %0d configuration requests, %0d captures, %0d requests high as the clk side left reset",
             cfg_requests, cfg_captures, cfg_hazards);
    for (int a = 0; a < 4; a++) $display("snapshot: fall after %s", anchor_summary(a));
    if (hazards == 0) fail("no trial had the snapshot request high as the clk side left reset");
    if (cfg_hazards == 0) fail("no trial had a CHn_CFG request high as the clk side left reset");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "snapshot handshake across rst_n failed");
    end
  end

endmodule
