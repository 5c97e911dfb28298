// Register stage for a slice in the far column, a plain connection otherwise
module top_column_stage #(
  parameter int WIDTH = 8,
  parameter bit FAR = 1'b0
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

  generate
    if (FAR) begin : staged
      top_register_stage #(
        .WIDTH(WIDTH)
      ) u_stage (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data)
      );
    end else begin : direct
      assign in_ready = out_ready;
      assign out_valid = in_valid;
      assign out_data = in_data;
    end
  endgenerate

endmodule
