// One SLVT inverter among RVT and LVT cells: the Vt report must refuse it
module vt_slvt (input a, input clk, output y);
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
