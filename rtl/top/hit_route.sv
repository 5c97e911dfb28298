// Hit update routing to the slice named in the ray number
module hit_route
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              hit_valid,
  output logic              hit_ready,
  input  logic [HIT_W-1:0]  hit_data,

  output logic [SLICES-1:0] slice_valid,
  input  logic [SLICES-1:0] slice_ready,
  output logic [HIT_W-1:0]  slice_data
);

  logic             stage_ready;
  logic             out_valid;
  logic [HIT_W-1:0] out_data;
  logic [1:0]       target;

  // Port register
  top_skid_buffer #(
    .WIDTH(HIT_W)
  ) u_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(hit_valid),
    .in_ready(stage_ready),
    .in_data(hit_data),
    .out_valid(out_valid),
    .out_ready(slice_ready[target]),
    .out_data(out_data)
  );

  assign hit_ready = !reset && stage_ready;
  assign target = out_data[87:86];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_valid[s] = out_valid && target == 2'(s);
    end
  end

  assign slice_data = out_data;

endmodule
