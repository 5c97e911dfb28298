// Ready-ray scheduler
//
// A ray is ready when it has its next node address. We pick the oldest ready
// ray by dispatch order, in one cycle, from an age matrix that is written when
// a slot takes a new ray. A visit holds the node-data macros for two cycles,
// so a pick is made only when the previous cycle made none. The winner loses
// its ready bit at the pick, and the payload mux follows in the next cycle.
module ray_sched
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              allocate_valid,
  input  logic [SLOT_W-1:0] allocate_slot,
  input  logic [RAYS-1:0]   ready_set,

  input  logic              advance,
  input  logic              hold_pick,

  output logic              pick_valid,
  output logic [SLOT_W-1:0] pick_slot,
  output logic [RAYS-1:0]   ready,
  output logic [RAYS-1:0]   picked
);

  localparam int PAIRS = RAYS * (RAYS - 1) / 2;

  // Pair (i, j) with i < j
  function automatic int pair_index(int i, int j);
    return i * RAYS - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Age matrix: bit (i, j) is set when ray i was dispatched before ray j
  logic [PAIRS-1:0] older;
  logic             age_clock;

  rtu_icg u_age_gate (
    .clk(clk),
    .enable(allocate_valid),
    .test_enable(scan_en),
    .gclk(age_clock)
  );

  always_ff @(posedge age_clock) begin
    for (int i = 0; i < RAYS; i++) begin
      for (int j = i + 1; j < RAYS; j++) begin
        if (allocate_slot == SLOT_W'(j)) begin
          older[pair_index(i, j)] <= 1'b1;
        end else if (allocate_slot == SLOT_W'(i)) begin
          older[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Oldest ready ray
  logic [RAYS-1:0] winner;

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      winner[i] = ready[i];
      for (int j = 0; j < RAYS; j++) begin
        if (j < i && ready[j] && older[pair_index(j, i)]) begin
          winner[i] = 1'b0;
        end
        if (j > i && ready[j] && !older[pair_index(i, j)]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  logic              pick_now;
  logic [SLOT_W-1:0] winner_slot;

  assign pick_now = advance && !pick_valid && !hold_pick && (ready != '0);
  assign picked = pick_now ? winner : '0;

  always_comb begin
    winner_slot = '0;
    for (int i = 0; i < RAYS; i++) begin
      if (winner[i]) begin
        winner_slot = winner_slot | SLOT_W'(i);
      end
    end
  end

  // Ready bits
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      ready <= (ready | ready_set) & ~picked;
    end
  end

  // Pick register, held while the fetch pipeline stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= pick_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      pick_slot <= winner_slot;
    end
  end

  // Exactly one winner whenever a ray is ready
  always_ff @(posedge clk) begin
    if (!rst && ready != '0) begin
      assert (winner != '0 && (winner & (winner - RAYS'(1))) == '0);
    end
  end

endmodule
