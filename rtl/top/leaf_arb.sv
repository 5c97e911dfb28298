// Leaf hand-off and completion arbiter.
// The four slices take turns on the leaf port, and each slice's own order is
// kept because a slice's words wait in that slice's own queue. Taking a
// completion clears the ray's spill depth in the same cycle. We hold a
// completion back while a spill or fill of its ray is still on its way to
// the depth table, so the clear can never be overtaken by a stale write-back.
module leaf_arb
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [SLICES-1:0] slice_valid,
  output logic [SLICES-1:0] slice_ready,
  input  logic [LEAF_W-1:0] slice_data [SLICES],
  input  logic [3:0]        lane_lookup_valid,
  input  logic [SLOT_W+1:0] lane_lookup_ray [4],
  input  logic [3:0]        lane_access_valid,
  input  logic [SLOT_W+1:0] lane_access_ray [4],
  input  logic [SLICES-1:0] column_busy,

  output logic              leaf_valid,
  input  logic              leaf_ready,
  output logic [LEAF_W-1:0] leaf_data,

  output logic              clear_valid,
  output logic [1:0]        clear_slice,
  output logic [SLOT_W-1:0] clear_slot,
  output logic              done,
  output logic [SLICES-1:0] freed
);

  logic [SLICES-1:0] request;
  logic [SLICES-1:0] grant;
  logic              stage_ready;
  logic              take;
  logic [LEAF_W-1:0] chosen;
  logic [1:0]        chosen_slice;

  // Completions wait for their ray's spills and fills
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [SLOT_W+1:0] ray;
      logic [1:0]        lane;
      logic              in_lane;
      ray = {2'(s), slice_data[s][112 +: SLOT_W]};
      lane = ray[1:0];
      in_lane = (lane_lookup_valid[lane] && lane_lookup_ray[lane] == ray)
             || (lane_access_valid[lane] && lane_access_ray[lane] == ray);
      request[s] = slice_valid[s] && !(slice_data[s][120] && (in_lane || column_busy[s]));
    end
  end

  top_round_robin #(
    .COUNT(SLICES)
  ) u_turn (
    .clk(clk),
    .reset(reset),
    .request(request),
    .advance(stage_ready),
    .grant(grant)
  );

  assign take = stage_ready && request != '0;
  assign slice_ready = stage_ready ? grant : '0;

  // Winner with its slice number
  always_comb begin
    chosen = '0;
    chosen_slice = 2'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        chosen = slice_data[s];
        chosen_slice = 2'(s);
      end
    end
    chosen[119:118] = chosen_slice;
  end

  assign clear_valid = take && chosen[120];
  assign clear_slice = chosen_slice;
  assign clear_slot = chosen[112 +: SLOT_W];

  // Port register
  top_skid_buffer #(
    .WIDTH(LEAF_W)
  ) u_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(take),
    .in_ready(stage_ready),
    .in_data(chosen),
    .out_valid(leaf_valid),
    .out_ready(leaf_ready),
    .out_data(leaf_data)
  );

  assign done = leaf_valid && leaf_ready && leaf_data[120];

  // A slot counts as free only once its completion has left the port.
  always_comb begin
    freed = '0;
    freed[leaf_data[119:118]] = done;
  end

endmodule
