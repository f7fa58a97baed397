// Descriptor pin register, one entry, with desc_ready from a flop
module osp_desc_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  output logic        out_valid,
  input  logic        out_take,
  output logic [63:0] out_data
);

  logic        full;
  logic        full_next;
  logic        ready;
  logic [63:0] data;

  // desc_ready is registered from the next fill state, which drops it in the
  // cycle after a descriptor is taken.
  assign full_next = (full && !out_take) || (desc_valid && ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      ready <= 1'b0;
    end else begin
      full <= full_next;
      ready <= !full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      data <= desc_data;
    end
  end

  assign desc_ready = ready;
  assign out_valid = full;
  assign out_data = data;

endmodule
