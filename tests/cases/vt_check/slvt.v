// Fails: one SLVT inverter.
module slvt (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  wire q;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(q), .Y(y));
endmodule
