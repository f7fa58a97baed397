// Lowest set bit of a vector as a one-hot, with a log-depth prefix
module osp_chan_lowest #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic             any
);

  logic [WIDTH-1:0] below;

  // OR of all lower bits
  always_comb begin
    below = bits << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
  end

  assign first = bits & ~below;
  assign any = |bits;

endmodule
