// Compressed traversal stack and the stack turn
//
// Level 0 of every ray is in flops, and levels 1 to 3 sit in the stack
// register file at row 3 * slot + (head + level - 1) mod 3, so a push writes
// one row and a pop that empties level 0 reads one. The turn runs in three
// stages: a prefetch stage that muxes the ray's stack state and reads the one
// row the turn may need, the turn itself, and a stage that forms the next
// node address. A result that arrives while the ray waits for a fill is
// parked in the ray's spare row at 3 * RAYS + slot and replayed after the fill.
module trav_stack
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 intake_valid,
  input  logic [SLOT_W-1:0]    intake_slot,

  // Sort stage 1 (prefetch) and stage 2 (turn)
  input  logic                 first_valid,
  input  logic [SLOT_W-1:0]    first_slot,
  input  logic [7:0]           first_hits,
  input  logic                 sorted_valid,
  input  logic [23:0]          sorted_order,
  input  logic [7:0]           sorted_hits,

  // Child word of the visited node
  output logic [SLOT_W-1:0]    word_slot,
  input  logic [31:0]          word,

  // Pops after a hit update
  input  logic [RAYS-1:0]      pop_set,

  // Turn outcome
  output logic                 next_valid,
  output logic [SLOT_W-1:0]    next_slot,
  output logic [31:0]          next_address,
  output logic                 next_visit,
  output logic                 next_leaf,
  output logic                 next_end,
  output logic                 next_overflow,
  output logic                 turn_park,
  output logic [SLOT_W-1:0]    turn_slot,

  // Result flow control
  input  logic                 result_take,
  input  logic                 result_valid,
  output logic                 result_room,

  // Stack depth, and rays with a spill or fill under way
  input  logic [SLOT_W-1:0]    depth_slot,
  output logic [6:0]           depth,
  output logic [RAYS-1:0]      stack_busy,

  output logic                 spill_valid,
  input  logic                 spill_ready,
  output logic [SPILL_W-1:0]   spill_data,
  output logic                 fill_req_valid,
  input  logic                 fill_req_ready,
  output logic [SLOT_W-1:0]    fill_req_slot,
  input  logic                 fill_rsp_valid,
  input  logic [SPILL_W-1:0]   fill_rsp_data
);

  localparam int SPILL_DEPTH = 4;
  localparam int ROW_W = 7;
  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_POP = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;

  // Per-ray stack state
  logic [RAYS-1:0][ENTRY_W-1:0] level0;
  logic [RAYS-1:0][2:0]         local_count;
  logic [RAYS-1:0][1:0]         head;
  logic [RAYS-1:0][6:0]         total;
  logic [RAYS-1:0]              fill_pending;
  logic [RAYS-1:0]              fill_wanted;
  logic [RAYS-1:0]              parked;
  logic [RAYS-1:0]              replay_pending;
  logic [RAYS-1:0]              pop_pending;

  assign depth = total[depth_slot];

  // Fill response register
  logic               fill_valid;
  logic [SLOT_W-1:0]  fill_slot;
  logic [ENTRY_W-1:0] fill_entry;
  logic               fill_clock;

  rtu_icg u_fill_gate (
    .clk(clk),
    .enable(fill_rsp_valid),
    .test_enable(scan_en),
    .gclk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_slot <= fill_rsp_data[SPILL_W-1:ENTRY_W];
    fill_entry <= fill_rsp_data[ENTRY_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_rsp_valid;
    end
  end

  // Injected turns: replays first, then pops whose fill is in
  logic              inject_valid;
  logic [SLOT_W-1:0] inject_slot;
  logic              inject_replay;
  logic              inject_taken;
  logic              inject_load;
  logic [RAYS-1:0]   pop_ready;
  logic              candidate_found;
  logic [SLOT_W-1:0] candidate_slot;
  logic              candidate_replay;

  assign pop_ready = pop_pending & ~fill_pending;
  assign inject_taken = inject_valid && !first_valid;

  always_comb begin
    candidate_found = 1'b0;
    candidate_slot = '0;
    candidate_replay = 1'b0;
    for (int ray = RAYS - 1; ray >= 0; ray--) begin
      if (pop_ready[ray]) begin
        candidate_found = 1'b1;
        candidate_slot = SLOT_W'(ray);
      end
    end
    for (int ray = RAYS - 1; ray >= 0; ray--) begin
      if (replay_pending[ray]) begin
        candidate_found = 1'b1;
        candidate_slot = SLOT_W'(ray);
        candidate_replay = 1'b1;
      end
    end
  end

  assign inject_load = candidate_found && (!inject_valid || inject_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_valid <= 1'b0;
    end else if (!inject_valid || inject_taken) begin
      inject_valid <= candidate_found;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_load) begin
      inject_slot <= candidate_slot;
      inject_replay <= candidate_replay;
    end
  end

  // Prefetch stage
  logic               prefetch_valid;
  logic [SLOT_W-1:0]  prefetch_slot;
  logic [1:0]         prefetch_kind;
  logic               prefetch_multi;
  logic               fill_bypass;
  logic [ENTRY_W-1:0] prefetch_level0;
  logic [2:0]         prefetch_count;
  logic [1:0]         prefetch_head;
  logic [ROW_W-1:0]   slot_base;
  logic [1:0]         level1_offset;
  logic [1:0]         level3_offset;
  logic [ROW_W-1:0]   prefetch_row;

  assign prefetch_valid = first_valid || inject_valid;
  assign prefetch_slot = first_valid ? first_slot : inject_slot;

  always_comb begin
    if (first_valid) begin
      prefetch_kind = KIND_RESULT;
    end else if (inject_replay) begin
      prefetch_kind = KIND_REPLAY;
    end else begin
      prefetch_kind = KIND_POP;
    end
  end

  assign prefetch_multi = (first_hits & (first_hits - 8'd1)) != 8'd0;
  assign fill_bypass = fill_valid && fill_slot == prefetch_slot;
  assign prefetch_level0 = fill_bypass ? fill_entry : level0[prefetch_slot];
  assign prefetch_count = fill_bypass ? 3'd1 : local_count[prefetch_slot];
  assign prefetch_head = head[prefetch_slot];
  assign word_slot = prefetch_slot;

  assign slot_base = ROW_W'(prefetch_slot) + ROW_W'({prefetch_slot, 1'b0});
  assign level1_offset = prefetch_head;
  assign level3_offset = prefetch_head == 2'd0 ? 2'd2 : prefetch_head - 2'd1;

  always_comb begin
    if (prefetch_kind == KIND_REPLAY) begin
      prefetch_row = ROW_W'(3 * RAYS) + ROW_W'(prefetch_slot);
    end else if (prefetch_kind == KIND_RESULT && prefetch_multi) begin
      prefetch_row = slot_base + ROW_W'(level3_offset);
    end else begin
      prefetch_row = slot_base + ROW_W'(level1_offset);
    end
  end

  // Pop of the prefetched top entry: first child in the order whose mask bit is still set
  logic [7:0] prefetch_mask;
  logic [2:0] prefetch_child;
  logic [7:0] prefetch_mask_after;

  assign prefetch_mask = prefetch_level0[39:32];

  always_comb begin
    prefetch_child = prefetch_level0[42:40];
    for (int position = 7; position >= 0; position--) begin
      if (prefetch_mask[prefetch_level0[40 + 3 * position +: 3]]) begin
        prefetch_child = prefetch_level0[40 + 3 * position +: 3];
      end
    end
  end

  assign prefetch_mask_after = prefetch_mask & ~(8'd1 << prefetch_child);

  // Turn stage registers
  logic               turn_valid;
  logic [1:0]         turn_kind;
  logic [ENTRY_W-1:0] turn_level0;
  logic [2:0]         turn_count;
  logic [1:0]         turn_head;
  logic [6:0]         turn_total;
  logic               turn_fill_pending;
  logic [31:0]        turn_word;
  logic [ROW_W-1:0]   turn_base;
  logic [2:0]         pop_child;
  logic [7:0]         pop_mask;
  logic               top_leaves;
  logic               turn_clock;

  rtu_icg u_turn_gate (
    .clk(clk),
    .enable(prefetch_valid),
    .test_enable(scan_en),
    .gclk(turn_clock)
  );

  always_ff @(posedge turn_clock) begin
    turn_slot <= prefetch_slot;
    turn_kind <= prefetch_kind;
    turn_level0 <= prefetch_level0;
    turn_count <= prefetch_count;
    turn_head <= prefetch_head;
    turn_total <= total[prefetch_slot];
    turn_fill_pending <= fill_pending[prefetch_slot] && !fill_bypass;
    turn_word <= word;
    turn_base <= slot_base;
    pop_child <= prefetch_child;
    pop_mask <= prefetch_mask_after;
    top_leaves <= prefetch_mask_after == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= prefetch_valid;
    end
  end

  // Stack register file
  logic               row_write;
  logic [ROW_W-1:0]   row_write_address;
  logic [ENTRY_W-1:0] row_write_data;
  logic [ENTRY_W-1:0] row_read_data;

  rtu_regfile_128x64 u_levels (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(row_write),
    .write_address(row_write_address),
    .write_data(row_write_data),
    .write_mask({ENTRY_W{1'b1}}),
    .read_enable(prefetch_valid),
    .read_address(prefetch_row),
    .read_data(row_read_data)
  );

  // Turn
  logic [23:0] order;
  logic [7:0]  hits;
  logic        multi;
  logic        park;
  logic        pop;
  logic        push;
  logic        overflow;
  logic        stack_empty;

  always_comb begin
    if (turn_kind == KIND_REPLAY) begin
      order = row_read_data[63:40];
      hits = row_read_data[39:32];
    end else begin
      order = sorted_order;
      hits = sorted_hits;
    end
  end

  assign multi = (hits & (hits - 8'd1)) != 8'd0;
  assign park = turn_valid && turn_kind == KIND_RESULT && turn_fill_pending;
  assign pop = turn_valid && !park && (turn_kind == KIND_POP || hits == 8'd0);
  assign overflow = turn_valid && !park && !pop && multi && turn_total == 7'(MAX_STACK);
  assign push = turn_valid && !park && !pop && multi && !overflow;
  assign stack_empty = turn_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst && turn_valid && turn_kind == KIND_RESULT) begin
      assert (sorted_valid);
    end
  end

  // Push: the other hit children under the node's child word
  logic [ENTRY_W-1:0] pushed;
  logic [1:0]         push_head;
  logic [1:0]         pop_head;

  assign pushed = {order, hits & ~(8'd1 << order[2:0]), turn_word};
  assign push_head = turn_head == 2'd0 ? 2'd2 : turn_head - 2'd1;
  assign pop_head = turn_head == 2'd2 ? 2'd0 : turn_head + 2'd1;

  // Row writes: the old level 0 goes to level 1, or a parked result to its spare row
  assign row_write = park || (push && !stack_empty);
  // A spilling push writes the row its prefetch read one edge earlier, so no row is read and written at one edge
  assign row_write_address = park ? ROW_W'(3 * RAYS) + ROW_W'(turn_slot) : turn_base + ROW_W'(push_head);
  assign row_write_data = park ? {order, hits, 32'd0} : turn_level0;

  // Level 0 and counts
  logic               level0_write;
  logic [ENTRY_W-1:0] level0_data;
  logic [2:0]         count_after;
  logic [6:0]         total_after;
  logic [1:0]         head_after;
  logic               fill_after;
  logic               spill_push;

  always_comb begin
    level0_write = 1'b0;
    level0_data = turn_level0;
    count_after = turn_count;
    total_after = turn_total;
    head_after = turn_head;
    fill_after = 1'b0;
    if (push) begin
      level0_write = 1'b1;
      level0_data = pushed;
      total_after = turn_total + 7'd1;
      if (!stack_empty) begin
        head_after = push_head;
      end
      if (turn_count != 3'd4) begin
        count_after = turn_count + 3'd1;
      end
    end else if (pop && !stack_empty) begin
      level0_write = 1'b1;
      if (top_leaves) begin
        level0_data = row_read_data;
        total_after = turn_total - 7'd1;
        count_after = turn_count - 3'd1;
        if (turn_count != 3'd1) begin
          head_after = pop_head;
        end else if (turn_total != 7'd1) begin
          fill_after = 1'b1;
        end
      end else begin
        level0_data = {turn_level0[63:40], pop_mask, turn_level0[31:0]};
      end
    end
  end

  assign spill_push = push && turn_count == 3'd4;
  assign turn_park = park;

  for (genvar ray = 0; ray < RAYS; ray++) begin : g_level0
    logic turn_writes;
    logic fill_writes;
    logic level0_clock;

    assign turn_writes = level0_write && turn_slot == SLOT_W'(ray);
    assign fill_writes = fill_valid && fill_slot == SLOT_W'(ray);

    rtu_icg u_gate (
      .clk(clk),
      .enable(turn_writes || fill_writes),
      .test_enable(scan_en),
      .gclk(level0_clock)
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge level0_clock) begin
      value <= turn_writes ? level0_data : fill_entry;
    end

    assign level0[ray] = value;
  end

  logic turn_changes;

  assign turn_changes = turn_valid && !park;

  always_ff @(posedge clk) begin
    for (int ray = 0; ray < RAYS; ray++) begin
      if (intake_valid && intake_slot == SLOT_W'(ray)) begin
        local_count[ray] <= 3'd0;
        head[ray] <= 2'd0;
        total[ray] <= 7'd0;
      end else if (turn_changes && turn_slot == SLOT_W'(ray)) begin
        local_count[ray] <= count_after;
        head[ray] <= head_after;
        total[ray] <= total_after;
      end else if (fill_valid && fill_slot == SLOT_W'(ray)) begin
        local_count[ray] <= 3'd1;
      end
    end
  end

  // Spill queue, ahead of the fill request that waits on it
  logic [SPILL_DEPTH-1:0]              queue_valid;
  logic [SPILL_DEPTH-1:0][SPILL_W-1:0] queue_data;

  // Fill request register
  // A ray's fill waits while one of its spills is still queued, so the fill never overtakes it.
  logic              fill_req_found;
  logic [SLOT_W-1:0] fill_req_next;
  logic              fill_req_load;
  logic [RAYS-1:0]   spill_queued;

  always_comb begin
    spill_queued = '0;
    for (int position = 0; position < SPILL_DEPTH; position++) begin
      if (queue_valid[position]) begin
        spill_queued[queue_data[position][SPILL_W-1:ENTRY_W]] = 1'b1;
      end
    end
  end

  always_comb begin
    fill_req_found = 1'b0;
    fill_req_next = '0;
    for (int ray = RAYS - 1; ray >= 0; ray--) begin
      if (fill_wanted[ray] && !spill_queued[ray]) begin
        fill_req_found = 1'b1;
        fill_req_next = SLOT_W'(ray);
      end
    end
  end

  assign fill_req_load = fill_req_found && (!fill_req_valid || fill_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_req_valid <= 1'b0;
    end else if (!fill_req_valid || fill_req_ready) begin
      fill_req_valid <= fill_req_found;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_load) begin
      fill_req_slot <= fill_req_next;
    end
  end

  // Per-ray flags
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= '0;
      fill_wanted <= '0;
      parked <= '0;
      replay_pending <= '0;
      pop_pending <= '0;
    end else begin
      for (int ray = 0; ray < RAYS; ray++) begin
        logic turn_here;
        logic fill_here;
        logic parks_here;

        turn_here = turn_changes && turn_slot == SLOT_W'(ray);
        fill_here = fill_valid && fill_slot == SLOT_W'(ray);
        parks_here = park && turn_slot == SLOT_W'(ray);

        if (turn_here && fill_after) begin
          fill_pending[ray] <= 1'b1;
          fill_wanted[ray] <= 1'b1;
        end else begin
          if (fill_here) begin
            fill_pending[ray] <= 1'b0;
          end
          if (fill_req_load && fill_req_next == SLOT_W'(ray)) begin
            fill_wanted[ray] <= 1'b0;
          end
        end

        if (fill_here) begin
          parked[ray] <= 1'b0;
          replay_pending[ray] <= parked[ray] || parks_here;
        end else begin
          if (parks_here) begin
            parked[ray] <= 1'b1;
          end
          if (inject_load && candidate_replay && candidate_slot == SLOT_W'(ray)) begin
            replay_pending[ray] <= 1'b0;
          end
        end

        if (pop_set[ray]) begin
          pop_pending[ray] <= 1'b1;
        end else if (inject_load && !candidate_replay && candidate_slot == SLOT_W'(ray)) begin
          pop_pending[ray] <= 1'b0;
        end
      end
    end
  end

  // Spill queue, head first so the port is driven by a register
  logic                                queue_pop;
  logic [SPILL_DEPTH-1:0]              queue_shift_valid;
  logic [SPILL_W-1:0]                  spill_entry;

  assign queue_pop = spill_valid && spill_ready;
  assign spill_valid = queue_valid[0];
  assign spill_data = queue_data[0];
  assign spill_entry = {turn_slot, row_read_data};

  always_comb begin
    queue_shift_valid = queue_pop ? {1'b0, queue_valid[SPILL_DEPTH-1:1]} : queue_valid;
  end

  logic [SPILL_DEPTH-1:0] queue_load;

  always_comb begin
    for (int position = 0; position < SPILL_DEPTH; position++) begin
      queue_load[position] = spill_push && !queue_shift_valid[position];
      if (position > 0) begin
        queue_load[position] = queue_load[position] && queue_shift_valid[position > 0 ? position - 1 : 0];
      end
    end
  end

  for (genvar position = 0; position < SPILL_DEPTH; position++) begin : g_queue
    logic take_next;
    logic queue_clock;

    if (position < SPILL_DEPTH - 1) begin : g_shift
      assign take_next = queue_pop && queue_valid[position + 1];
    end else begin : g_last
      assign take_next = 1'b0;
    end

    rtu_icg u_gate (
      .clk(clk),
      .enable(queue_load[position] || take_next),
      .test_enable(scan_en),
      .gclk(queue_clock)
    );

    logic [SPILL_W-1:0] value;

    if (position < SPILL_DEPTH - 1) begin : g_data
      always_ff @(posedge queue_clock) begin
        value <= take_next ? queue_data[position + 1] : spill_entry;
      end
    end else begin : g_data_last
      always_ff @(posedge queue_clock) begin
        value <= spill_entry;
      end
    end

    assign queue_data[position] = value;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid[position] <= 1'b0;
      end else begin
        queue_valid[position] <= queue_shift_valid[position] || queue_load[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(spill_push && queue_shift_valid[SPILL_DEPTH-1]));
    end
  end

  // A ray with a fill outstanding can still end, when the update terminates it
  always_comb begin
    stack_busy = fill_pending;
    for (int position = 0; position < SPILL_DEPTH; position++) begin
      if (queue_valid[position]) begin
        stack_busy[queue_data[position][SPILL_W-1:ENTRY_W]] = 1'b1;
      end
    end
  end

  // A result may be taken while the spill queue can hold a spill of every
  // result in the box port, the sort and the turn, the new one included.
  // The count leaves out this cycle's spill, to keep spill_ready off the path.
  logic [2:0] queue_after;
  logic [2:0] results_after;

  always_comb begin
    queue_after = 3'd0;
    for (int position = 0; position < SPILL_DEPTH; position++) begin
      queue_after = queue_after + {2'b00, queue_valid[position]};
    end
    queue_after = queue_after + {2'b00, spill_push};
    results_after = {2'b00, result_take} + {2'b00, result_valid} + {2'b00, first_valid};
  end

  assign result_room = queue_after + results_after < 3'(SPILL_DEPTH);

  // Outcome stage: next node address
  logic       outcome_valid;
  logic       outcome_end;
  logic       outcome_overflow;
  logic [2:0] outcome_child;
  logic [31:0] outcome_word;
  logic       outcome_clock;

  rtu_icg u_outcome_gate (
    .clk(clk),
    .enable(turn_changes),
    .test_enable(scan_en),
    .gclk(outcome_clock)
  );

  always_ff @(posedge outcome_clock) begin
    next_slot <= turn_slot;
    outcome_end <= pop && stack_empty;
    outcome_overflow <= overflow;
    outcome_child <= pop ? pop_child : order[2:0];
    outcome_word <= pop ? turn_level0[31:0] : turn_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= turn_changes;
    end
  end

  logic [23:0] child_block;
  logic [7:0]  leaf_mask;

  assign child_block = outcome_word[31:8] + {23'd0, outcome_child[2]};
  assign next_address = {child_block, outcome_child[1:0], 6'd0};
  assign next_valid = outcome_valid;
  assign next_end = outcome_valid && (outcome_end || outcome_overflow);
  assign next_overflow = outcome_overflow;
  assign leaf_mask = outcome_word[7:0];
  assign next_leaf = outcome_valid && !next_end && leaf_mask[outcome_child];
  assign next_visit = outcome_valid && !next_end && !leaf_mask[outcome_child];

endmodule
