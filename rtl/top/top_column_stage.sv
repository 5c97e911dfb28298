// One-entry stage on a bus from a slice, whose ready is its own empty flag
module top_column_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The ready back into the slice is a register output, so no arbitration in
  // the top reaches into the slice in the same cycle. Taking a beat only when
  // empty allows one beat every second cycle, the rate of a slice's visits, and
  // costs one register instead of a skid buffer's two.
  logic load;

  assign in_ready = !out_valid;
  assign load = in_valid && !out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_valid) begin
      out_valid <= !out_ready;
    end else begin
      out_valid <= in_valid;
    end
  end

  generate
    if (WIDTH >= 16) begin : gated
      logic data_clock;

      rtu_icg u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gclk(data_clock)
      );

      always_ff @(posedge data_clock) begin
        out_data <= in_data;
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        if (load) begin
          out_data <= in_data;
        end
      end
    end
  endgenerate

endmodule
