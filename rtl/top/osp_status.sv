// Status and event counters on the clk side, and their snapshot for the APB registers.
// A rising synchronized request captures every field into holding registers, which then
// stay still until the next request. The acknowledge follows one cycle after the capture.
// A request that is still high when rst_n ends is acknowledged without a second capture.
module osp_status
  import osp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // gather and partitions
  input  logic [3:0][6:0]  queued,
  input  logic [3:0][6:0]  deferred,
  input  logic [3:0]       stall,
  input  logic [3:0][5:0]  open_slots,
  input  logic [3:0][5:0]  entries_used,
  input  logic [3:0]       load_pending,

  // scoreboard events
  input  logic [3:0]       count_program,
  input  logic [3:0]       count_reject,
  input  logic [3:0]       count_fail,

  // snapshot to the APB registers
  input  logic             request,
  output logic             acknowledge,
  output logic [3:0][26:0] snapshot_status,
  output logic [3:0]       snapshot_load_pending,
  output logic [3:0][31:0] snapshot_rejects,
  output logic [3:0][31:0] snapshot_fails,
  output logic [3:0][31:0] snapshot_programs
);

  logic [3:0]       program_event;
  logic [3:0]       reject_event;
  logic [3:0]       fail_event;
  logic [3:0][31:0] rejects;
  logic [3:0][31:0] fails;
  logic [3:0][31:0] programs;
  logic             request_sync;
  logic             request_seen;
  logic             armed;
  logic             acknowledge_q;
  logic             capture;
  logic             holding_clk;

  // event counters, a cycle after their events
  always_ff @(posedge clk) begin
    if (reset) begin
      program_event <= '0;
      reject_event <= '0;
      fail_event <= '0;
    end else begin
      program_event <= count_program;
      reject_event <= count_reject;
      fail_event <= count_fail;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_counter
    logic        counter_clk;
    logic [31:0] reject_count;
    logic [31:0] fail_count;
    logic [31:0] program_count;

    osp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || program_event[n] || reject_event[n] || fail_event[n]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        reject_count <= '0;
        fail_count <= '0;
        program_count <= '0;
      end else begin
        reject_count <= reject_count + 32'(reject_event[n]);
        fail_count <= fail_count + 32'(fail_event[n]);
        program_count <= program_count + 32'(program_event[n]);
      end
    end

    assign rejects[n] = reject_count;
    assign fails[n] = fail_count;
    assign programs[n] = program_count;
  end

  // The synchronizer is left out of reset, and a capture waits for the request
  // to have been seen low since rst_n ended. A request still high then may have
  // had its capture, with the pclk side copying the holding registers, so it is
  // acknowledged without one and its copy holds the last capture before rst_n.
  osp_sync2 u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync && !request_seen && armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      acknowledge_q <= 1'b0;
      armed <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge_q <= request_seen && request_sync;
      armed <= armed || !request_sync;
    end
  end

  assign acknowledge = acknowledge_q;

  // holding registers
  osp_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    for (int n = 0; n < 4; n++) begin
      snapshot_status[n] <= {entries_used[n], open_slots[n], stall[n], deferred[n], queued[n]};
      snapshot_load_pending[n] <= load_pending[n];
      snapshot_rejects[n] <= rejects[n];
      snapshot_fails[n] <= fails[n];
      snapshot_programs[n] <= programs[n];
    end
  end

endmodule
