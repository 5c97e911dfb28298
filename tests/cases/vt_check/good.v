// Passes: RVT and LVT cells only, RVT on 3 of 4 logic cells.
module good (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire q;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
