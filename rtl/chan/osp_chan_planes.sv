// Die-plane states and status decode.
// Each of the 16 die-planes is idle, transferring, programming or verifying,
// and keeps the entry of its operation. A verify status is turned into its
// event in the cycle after the pin register, which is the partition's share
// of the retention latency; a program status goes on to the entry table one
// cycle later.
module osp_chan_planes
  import osp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // status from the south edge register
  input  logic                  status_valid,
  input  logic [15:0]           status,

  // operations started by the sequencer and the verify issue
  input  logic                  start,
  input  logic [3:0]            start_die_plane,
  input  logic [ENTRY_BITS-1:0] start_entry,
  input  logic                  confirm,
  input  logic [3:0]            confirm_die_plane,
  input  logic                  verify,
  input  logic [3:0]            verify_die_plane,
  input  logic [ENTRY_BITS-1:0] verify_entry,

  output logic [15:0]           idle,

  // verify status, same cycle
  output logic                  verified,
  output logic [ENTRY_BITS-1:0] verified_entry,
  output logic                  verified_fail,

  // program status, registered
  output logic                  programmed,
  output logic [ENTRY_BITS-1:0] programmed_entry,
  output logic                  programmed_fail
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    TRANSFER  = 2'd1,
    PROGRAM   = 2'd2,
    VERIFYING = 2'd3
  } plane_state_t;

  plane_state_t [15:0]               state;
  logic [15:0][ENTRY_BITS-1:0]       entry;
  logic [3:0]                        status_die_plane;
  logic [15:0]                       status_one;
  logic [15:0]                       issued;
  logic [15:0]                       verifying;
  logic [15:0]                       programming;
  logic                              program_hit;
  logic [ENTRY_BITS-1:0]             status_entry;
  logic                              gated_clk;

  // A die-plane moves to programming or verifying at the edge that loads its
  // command into the ch_cmd register, which is also the edge at which the pin
  // register samples a status from the cycle before the command was offered.
  // For one cycle after that edge a status for the die-plane is ignored.
  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
    end else begin
      issued <= (confirm ? 16'd1 << confirm_die_plane : '0)
              | (verify ? 16'd1 << verify_die_plane : '0);
    end
  end

  // status decode
  assign status_die_plane = {status[STS_DIE_LSB +: 3], status[STS_PLANE_BIT]};
  assign status_one = status_valid ? (16'd1 << status_die_plane) & ~issued : '0;

  always_comb begin
    status_entry = '0;
    for (int d = 0; d < 16; d++) begin
      verifying[d] = state[d] == VERIFYING;
      programming[d] = state[d] == PROGRAM;
      idle[d] = state[d] == IDLE;
      status_entry = status_entry | ({ENTRY_BITS{status_one[d]}} & entry[d]);
    end
  end

  // A status for a die-plane with nothing of its kind in flight is dropped.
  assign verified = status[STS_VERIFY_BIT] && |(status_one & verifying);
  assign program_hit = !status[STS_VERIFY_BIT] && |(status_one & programming);
  assign verified_entry = status_entry;
  assign verified_fail = status[STS_FAIL_BIT];

  // states
  osp_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || status_valid || start || confirm || verify),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int d = 0; d < 16; d++) begin
      if (reset) begin
        state[d] <= IDLE;
      end else if ((verified || program_hit) && status_one[d]) begin
        state[d] <= IDLE;
      end else if (start && start_die_plane == 4'(d)) begin
        state[d] <= TRANSFER;
        entry[d] <= start_entry;
      end else if (confirm && confirm_die_plane == 4'(d)) begin
        state[d] <= PROGRAM;
      end else if (verify && verify_die_plane == 4'(d)) begin
        state[d] <= VERIFYING;
        entry[d] <= verify_entry;
      end
    end
  end

  // program status to the entry table
  always_ff @(posedge clk) begin
    if (reset) begin
      programmed <= 1'b0;
    end else begin
      programmed <= program_hit;
    end
  end

  always_ff @(posedge clk) begin
    programmed_entry <= status_entry;
    programmed_fail <= status[STS_FAIL_BIT];
  end

endmodule
