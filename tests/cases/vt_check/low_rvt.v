// Fails: RVT on 1 of 4 logic cells; the RVT taps and fill do not count.
module low_rvt (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire q;
  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  FILLER_ASAP7_75t_R u_fill0 ();
  FILLER_ASAP7_75t_R u_fill1 ();
endmodule
