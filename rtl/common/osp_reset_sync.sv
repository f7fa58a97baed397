// Reset synchronizer for an active-low pin; test_mode hands reset to the pin
module osp_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
