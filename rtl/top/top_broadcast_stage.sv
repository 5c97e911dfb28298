// Top-to-slice bus: the near slices are wired to the source, and the far
// column shares one register stage that remembers which far slice it serves
module top_broadcast_stage
  import rtu_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter logic [SLICES-1:0] FAR = '0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [SLICES-1:0] in_valid,
  output logic [SLICES-1:0] in_ready,
  input  logic [WIDTH-1:0]  in_data,
  output logic [SLICES-1:0] out_valid,
  input  logic [SLICES-1:0] out_ready,
  output logic [WIDTH-1:0]  out_data [SLICES]
);

  logic             stage_in_valid;
  logic             stage_in_ready;
  logic [1:0]       stage_in_slice;
  logic             stage_valid;
  logic             stage_ready;
  logic [1:0]       stage_slice;
  logic [WIDTH-1:0] stage_data;

  always_comb begin
    stage_in_valid = 1'b0;
    stage_in_slice = 2'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (FAR[s] && in_valid[s]) begin
        stage_in_valid = 1'b1;
        stage_in_slice = 2'(s);
      end
    end
  end

  top_register_stage #(
    .WIDTH(2 + WIDTH)
  ) u_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(stage_in_valid),
    .in_ready(stage_in_ready),
    .in_data({stage_in_slice, in_data}),
    .out_valid(stage_valid),
    .out_ready(stage_ready),
    .out_data({stage_slice, stage_data})
  );

  assign stage_ready = out_ready[stage_slice];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (FAR[s]) begin
        in_ready[s] = stage_in_ready;
        out_valid[s] = stage_valid && stage_slice == 2'(s);
        out_data[s] = stage_data;
      end else begin
        in_ready[s] = out_ready[s];
        out_valid[s] = in_valid[s];
        out_data[s] = in_data;
      end
    end
  end

endmodule
