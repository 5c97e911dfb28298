// Spill and fill crossbar from the four slices to the four page lanes.
// A ray always uses the lane of its slot (slot mod 4), and each lane takes one
// request per cycle, round-robin over the spills and fills that want it. A
// request waits while its ray sits between the depth read and write-back of
// its lane, and a fill also waits while its slice already has a fill in the
// lanes, so page answers to one slice never meet.
module spill_xbar
  import rtu_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic [SLICES-1:0]  spill_valid,
  output logic [SLICES-1:0]  spill_ready,
  input  logic [SPILL_W-1:0] spill_data [SLICES],
  input  logic [SLICES-1:0]  fill_valid,
  output logic [SLICES-1:0]  fill_ready,
  input  logic [SLOT_W-1:0]  fill_slot [SLICES],

  input  logic [3:0]         lane_open,
  input  logic [3:0]         lane_lookup_valid,
  input  logic [SLOT_W+1:0]  lane_lookup_ray [4],
  input  logic [3:0]         lane_access_valid,
  input  logic [SLOT_W+1:0]  lane_access_ray [4],
  input  logic [SLICES-1:0]  fill_busy,

  output logic [3:0]         lane_valid,
  output logic [3:0]         lane_fill,
  output logic [1:0]         lane_slice [4],
  output logic [SLOT_W-1:0]  lane_slot [4],
  output logic [ENTRY_W-1:0] lane_entry [4]
);

  localparam int SOURCES = 2 * SLICES;

  logic [SLOT_W-1:0]  source_slot [SOURCES];
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] request [4];
  logic [SOURCES-1:0] grant [4];
  logic [SOURCES-1:0] taken;

  // Sources: spills first, then fills
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      source_slot[s] = spill_data[s][ENTRY_W +: SLOT_W];
      source_valid[s] = spill_valid[s];
      source_slot[SLICES + s] = fill_slot[s];
      source_valid[SLICES + s] = fill_valid[s] && !fill_busy[s];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : lane
    always_comb begin
      for (int i = 0; i < SOURCES; i++) begin
        logic [SLOT_W+1:0] ray;
        ray = {2'(i % SLICES), source_slot[i]};
        request[b][i] = source_valid[i]
                     && source_slot[i][1:0] == 2'(b)
                     && !(lane_lookup_valid[b] && lane_lookup_ray[b] == ray)
                     && !(lane_access_valid[b] && lane_access_ray[b] == ray);
      end
    end

    top_round_robin #(
      .COUNT(SOURCES)
    ) u_turn (
      .clk(clk),
      .reset(reset),
      .request(lane_open[b] ? request[b] : '0),
      .advance(lane_open[b]),
      .grant(grant[b])
    );

    always_comb begin
      lane_valid[b] = grant[b] != '0;
      lane_fill[b] = grant[b][SOURCES-1:SLICES] != '0;
      lane_slice[b] = 2'd0;
      lane_slot[b] = '0;
      lane_entry[b] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        if (grant[b][i]) begin
          lane_slice[b] = 2'(i % SLICES);
          lane_slot[b] = source_slot[i];
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (grant[b][s]) begin
          lane_entry[b] = spill_data[s][ENTRY_W-1:0];
        end
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int b = 0; b < 4; b++) begin
      taken = taken | grant[b];
    end
  end

  assign spill_ready = taken[SLICES-1:0];
  assign fill_ready = taken[SOURCES-1:SLICES];

endmodule
