// Lowest set bit of a request vector, found in groups of eight
module osp_priority #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS = WIDTH / 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] lowest;
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 3'(i);
      end
    end
    return lowest;
  endfunction

  logic [GROUPS-1:0]     group_found;
  logic [2:0]            group_index [GROUPS];
  logic [GROUP_BITS-1:0] group_pick;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_found[g] = |request[8*g +: 8];
    assign group_index[g] = lowest_of_eight(request[8*g +: 8]);
  end

  always_comb begin
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_found[g]) begin
        group_pick = GROUP_BITS'(g);
      end
    end
  end

  assign found = |group_found;
  assign index = {group_pick, group_index[group_pick]};

endmodule
