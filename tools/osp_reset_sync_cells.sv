// Reset synchronizer for synthesis: the RTL's two flops, with the test bypass
// built from fixed kit cells
module osp_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // Left to itself, synthesis may build the bypass with a consensus term, in
  // which the raw pin still reaches the output while test_mode is 0. The AND
  // of test_mode and the pin lets the crossing check see it cut.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_pin_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (reset_n)
  );

endmodule
