// Chunk requests of the four partitions merged round-robin, one per cycle. Each partition
// has a one-entry slot with its ready from a flop. The merged request carries the channel
// in bits 21:20 and goes to the pin skid register.
module osp_req_merge (
  input  logic            clk,
  input  logic            reset,

  // partitions
  input  logic [3:0]      dreq_valid,
  output logic [3:0]      dreq_ready,
  input  logic [3:0][31:0] dreq_data,

  // pin skid register
  output logic            out_valid,
  input  logic            out_ready,
  output logic [21:0]     out_data
);

  logic [3:0]       slot_valid;
  logic [3:0]       slot_next;
  logic [3:0][19:0] slot_data;
  logic [3:0]       ready;
  logic [3:0]       take;
  logic [3:0]       pop;
  logic             found;
  logic [1:0]       grant;
  logic [1:0]       last;
  logic             unused_bits;

  osp_arbiter4 u_arbiter (
    .request (slot_valid),
    .last    (last),
    .found   (found),
    .grant   (grant)
  );

  for (genvar n = 0; n < 4; n++) begin : g_slot
    assign take[n] = dreq_valid[n] && ready[n];
    assign pop[n] = found && out_ready && grant == 2'(n);
    assign slot_next[n] = (slot_valid[n] && !pop[n]) || take[n];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[n] <= 1'b0;
        ready[n] <= 1'b0;
      end else begin
        slot_valid[n] <= slot_next[n];
        ready[n] <= !slot_next[n];
      end
    end

    always_ff @(posedge clk) begin
      if (take[n]) begin
        slot_data[n] <= dreq_data[n][19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= 2'd3;
    end else if (found && out_ready) begin
      last <= grant;
    end
  end

  // reserved and channel bits of the partitions' requests are replaced
  assign unused_bits = ^{dreq_data[0][31:20], dreq_data[1][31:20],
                         dreq_data[2][31:20], dreq_data[3][31:20]};

  assign dreq_ready = ready;
  assign out_valid = found;
  assign out_data = {grant, slot_data[grant]};

endmodule
