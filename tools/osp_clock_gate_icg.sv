// Clock gate for synthesis: the kit's integrated clock gate in place of the
// latch and AND of rtl/common/osp_clock_gate.sv, with the same function
module osp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
