// One scan chain of the shift testbench: drives a pseudo-random pattern in and checks it at the output
`timescale 1ps/1ps
module scan_chain_check #(
  parameter int CHAIN    = 0,
  parameter int LENGTH   = 1,
  parameter bit INVERTED = 1'b0,
  parameter int BITS     = 64,
  parameter int SEED     = 1
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   mismatches
);

  bit pattern [BITS];
  logic [31:0] state;
  logic expected;

  // Bits go in just after each falling edge and come out LENGTH rising edges later.
  initial begin
    done = 1'b0;
    mismatches = 0;
    state = 32'(SEED) * 32'h9E3779B9 ^ 32'(CHAIN + 1) * 32'h85EBCA6B;
    if (state == 0) state = 32'h1;
    for (int cycle = 0; cycle < BITS + LENGTH; cycle++) begin
      if (cycle >= LENGTH) begin
        expected = pattern[cycle - LENGTH] ^ INVERTED;
        if (scan_out !== expected) begin
          if (mismatches < 3) begin
            $display("SCAN mismatch chain %0d cycle %0d bit %0d: expected %b, got %b",
                     CHAIN, cycle, cycle - LENGTH, expected, scan_out);
          end
          mismatches++;
        end
      end

      // Xorshift step
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (cycle < BITS) begin
        pattern[cycle] = state[0];
        scan_in = state[0];
      end else begin
        scan_in = 1'b0;
      end

      @(negedge clock);
    end
    $display("SCAN chain %0d length %0d %s: %0d bits, %0d mismatches",
             CHAIN, LENGTH, INVERTED ? "inverting" : "non-inverting", BITS, mismatches);
    done = 1'b1;
  end

endmodule
