// One SLVT inverter among RVT and LVT logic, tie, tap, decap and fill cells: the Vt report must refuse it
module vt_slvt (input a, input clk, output y);
  wire n1;
  wire n2;
  wire n3;
  wire low;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  DECAPx2_ASAP7_75t_R DECAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
  FILLER_ASAP7_75t_L FILLER_0_1 ();
endmodule
