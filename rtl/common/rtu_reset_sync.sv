// Reset synchronizer: asserts at once, releases on the second clock edge
module rtu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_reset;
  logic second_reset;

  // The kit flop stores the complement of D and sets QN while RESETN is low,
  // so the output is the active-high reset and an inverter sits between stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_n),
    .SETN(1'b1),
    .QN(first_reset)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(~first_reset),
    .RESETN(reset_n),
    .SETN(1'b1),
    .QN(second_reset)
  );

  assign reset = second_reset;

endmodule
