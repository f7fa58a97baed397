// Round-robin pick among four requests, starting after the last grant
module osp_arbiter4 (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic       found,
  output logic [1:0] grant
);

  // a fixed-priority pick for each last grant, without an adder
  function automatic logic [1:0] first_from(input logic [3:0] bits, input logic [1:0] start);
    logic [1:0] pick;
    pick = start;
    for (int step = 3; step >= 0; step--) begin
      if (bits[2'(start + 2'(step))]) begin
        pick = 2'(start + 2'(step));
      end
    end
    return pick;
  endfunction

  always_comb begin
    case (last)
      2'd0: grant = first_from(request, 2'd1);
      2'd1: grant = first_from(request, 2'd2);
      2'd2: grant = first_from(request, 2'd3);
      default: grant = first_from(request, 2'd0);
    endcase
  end

  assign found = |request;

endmodule
