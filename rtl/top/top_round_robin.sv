// Round-robin arbiter, the last winner goes to the back
module top_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] eligible;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] chosen;

  assign masked = request & eligible;
  assign chosen = (masked != '0) ? masked : request;
  assign grant = chosen & (~chosen + 1'b1);

  // Requests above the last winner go first
  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '1;
    end else if (advance && grant != '0) begin
      eligible <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
