// Ray dispatch to the slices.
// Every accepted ray gets the next 16-bit dispatch number and goes to the
// slice with the most free slots, lowest index on a tie, through a register
// stage. We keep one credit per free slot, take one on send and give it back
// on the slice's free pulse, so the choice never waits for a slice. The stage
// takes a ray only when empty, which keeps ray_ready off the slices' readies
// and still allows one ray every second cycle.
module ray_dispatch
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                ray_valid,
  output logic                ray_ready,
  input  logic [RAY_W-1:0]    ray_data,
  input  logic                hold,

  output logic [SLICES-1:0]   slice_valid,
  input  logic [SLICES-1:0]   slice_ready,
  output logic [RAY_IN_W-1:0] slice_data,
  input  logic [SLICES-1:0]   slice_free,

  output logic                idle
);

  localparam int CREDIT_W = $clog2(RAYS + 1);
  localparam logic [CREDIT_W-1:0] FULL = CREDIT_W'(RAYS);

  logic [CREDIT_W-1:0] credit [SLICES];
  logic [CREDIT_W-1:0] credit_next [SLICES];
  logic [1:0]          target;
  logic [1:0]          target_next;
  logic                available;
  logic                available_next;
  logic [15:0]         number;
  logic                accept;
  logic                sent;
  logic                out_valid;
  logic [1:0]          out_target;
  logic [RAY_IN_W-1:0] out_data;

  assign ray_ready = !reset && available && !hold && !out_valid;
  assign accept = ray_valid && ray_ready;

  // Credits
  // A ray's credit is taken one cycle after its accept, from the stage's
  // target, to keep the ray port off the credit compare. The stage holds that
  // ray in the cycle between, so ray_ready is low and the late credit is
  // never seen.
  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
    end else begin
      sent <= accept;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_next[s] = credit[s];
      if (sent && out_target == 2'(s)) begin
        credit_next[s] = credit_next[s] - 1'b1;
      end
      if (slice_free[s]) begin
        credit_next[s] = credit_next[s] + 1'b1;
      end
    end
  end

  // Slice with the most credits
  always_comb begin
    logic [CREDIT_W-1:0] best;
    best = credit_next[0];
    target_next = 2'd0;
    for (int s = 1; s < SLICES; s++) begin
      if (credit_next[s] > best) begin
        best = credit_next[s];
        target_next = 2'(s);
      end
    end
    available_next = best != '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= FULL;
      end
      target <= 2'd0;
      available <= 1'b1;
      number <= 16'd0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= credit_next[s];
      end
      target <= target_next;
      available <= available_next;
      if (accept) begin
        number <= number + 1'b1;
      end
    end
  end

  // Register stage
  top_register_stage #(
    .WIDTH(2 + RAY_IN_W)
  ) u_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(accept),
    .in_ready(),
    .in_data({target, number, ray_data}),
    .out_valid(out_valid),
    .out_ready(slice_ready[out_target]),
    .out_data({out_target, out_data})
  );

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_valid[s] = out_valid && out_target == 2'(s);
    end
  end

  assign slice_data = out_data;

  always_comb begin
    idle = !sent;
    for (int s = 0; s < SLICES; s++) begin
      if (credit[s] != FULL) begin
        idle = 1'b0;
      end
    end
  end

endmodule
