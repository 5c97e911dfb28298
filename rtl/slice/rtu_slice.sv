// Traversal slice
//
// A ray waits in ray_sched until it is picked, fetches its node through
// node_fetch and leaves for the box tester through box_if. The result comes
// back through child_sort to the stack turn in trav_stack, which gives the
// next node, a leaf for leaf_if, or the end of the ray. A box result that
// gives a visit on a cache hit reaches the tester port again 10 cycles
// after the result was taken, if no other ray is picked in between.
module rtu_slice
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic [1:0]             slice_id,

  input  logic                   ray_in_valid,
  output logic                   ray_in_ready,
  input  logic [RAY_IN_W-1:0]    ray_in_data,

  output logic                   box_req_valid,
  input  logic                   box_req_ready,
  output logic [BOX_REQ_W-1:0]   box_req_data,
  input  logic                   box_rsp_valid,
  output logic                   box_rsp_ready,
  input  logic [BOX_RSP_W-1:0]   box_rsp_data,

  output logic                   leaf_valid,
  input  logic                   leaf_ready,
  output logic [LEAF_W-1:0]      leaf_data,
  input  logic                   leaf_release_valid,
  input  logic [SLOT_W-1:0]      leaf_release_slot,

  input  logic                   hit_valid,
  output logic                   hit_ready,
  input  logic [HIT_W-1:0]       hit_data,

  output logic                   miss_req_valid,
  input  logic                   miss_req_ready,
  output logic [MISS_REQ_W-1:0]  miss_req_data,
  input  logic                   miss_rsp_valid,
  output logic                   miss_rsp_ready,
  input  logic [MISS_RSP_W-1:0]  miss_rsp_data,

  output logic                   spill_valid,
  input  logic                   spill_ready,
  output logic [SPILL_W-1:0]     spill_data,
  output logic                   fill_req_valid,
  input  logic                   fill_req_ready,
  output logic [SLOT_W-1:0]      fill_req_slot,
  input  logic                   fill_rsp_valid,
  input  logic [SPILL_W-1:0]     fill_rsp_data,

  input  logic [31:0]            cfg_root,
  input  logic                   cfg_invalidate,
  output logic                   cfg_busy,
  output logic                   cfg_visit,
  output logic                   cfg_miss
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  logic              intake_valid;
  logic [SLOT_W-1:0] intake_slot;
  logic              advance;
  logic [RAY_W-1:0]  ray_word;

  // Scheduler
  logic              pick_valid;
  logic [SLOT_W-1:0] pick_slot;
  logic [RAYS-1:0]   ready;
  logic [RAYS-1:0]   picked;
  logic [RAYS-1:0]   ready_set;
  logic [RAYS-1:0]   fetch_ready_set;
  logic              fetch_hold;
  logic              update_hold;
  logic              address_wait;
  logic              next_valid;
  logic [SLOT_W-1:0] next_slot;
  logic              next_visit;
  logic              next_end;

  always_comb begin
    ready_set = fetch_ready_set;
    if (intake_valid) begin
      ready_set[intake_slot] = 1'b1;
    end
  end

  ray_sched u_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .allocate_valid(intake_valid),
    .allocate_slot(intake_slot),
    .ready_set(ready_set),
    .advance(advance),
    .hold_pick(fetch_hold || update_hold),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .ready(ready),
    .picked(picked)
  );

  // Node fetch
  logic              ray_read;
  logic [SLOT_W-1:0] ray_read_slot;
  logic              lookup_next;
  logic              beat_hold;
  logic              lookup_miss;
  logic [SLOT_W-1:0] lookup_slot;
  logic              beat_valid;
  logic              beat_index;
  logic [SLOT_W-1:0] beat_slot;
  logic              beat_root;
  logic [255:0]      beat_data;
  logic [31:0]       next_address;
  logic [SLOT_W-1:0] word_slot;
  logic [31:0]       word;
  logic [SLOT_W-1:0] report_slot;
  logic [31:0]       report_address;

  node_fetch u_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_root(cfg_root),
    .cfg_invalidate(cfg_invalidate),
    .cfg_miss(cfg_miss),
    .intake_valid(intake_valid),
    .intake_slot(intake_slot),
    .address_valid(next_valid && !next_end),
    .address_slot(next_slot),
    .address(next_address),
    .address_visit(next_visit),
    .address_wait(address_wait),
    .word_slot(word_slot),
    .word(word),
    .leaf_slot(report_slot),
    .leaf_address(report_address),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .advance(advance),
    .hold_pick(fetch_hold),
    .ready_set(fetch_ready_set),
    .ray_read(ray_read),
    .ray_read_slot(ray_read_slot),
    .lookup_next(lookup_next),
    .beat_hold(beat_hold),
    .lookup_miss(lookup_miss),
    .lookup_slot(lookup_slot),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_slot(beat_slot),
    .beat_root(beat_root),
    .beat_data(beat_data),
    .miss_req_valid(miss_req_valid),
    .miss_req_ready(miss_req_ready),
    .miss_req_data(miss_req_data),
    .miss_rsp_valid(miss_rsp_valid),
    .miss_rsp_ready(miss_rsp_ready),
    .miss_rsp_data(miss_rsp_data)
  );

  // Box tester interface
  logic               result_room;
  logic               result_take;
  logic               result_valid;
  logic [SLOT_W-1:0]  result_slot;
  logic [135:0]       result_children;

  box_if u_box (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_slot(beat_slot),
    .beat_root(beat_root),
    .beat_data(beat_data),
    .ray_word(ray_word),
    .advance(advance),
    .box_req_valid(box_req_valid),
    .box_req_ready(box_req_ready),
    .box_req_data(box_req_data),
    .box_rsp_valid(box_rsp_valid),
    .box_rsp_ready(box_rsp_ready),
    .box_rsp_data(box_rsp_data),
    .result_room(result_room),
    .result_take(result_take),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_children(result_children),
    .cfg_visit(cfg_visit)
  );

  // Child sort
  logic              first_valid;
  logic [SLOT_W-1:0] first_slot;
  logic [7:0]        first_hits;
  logic              sorted_valid;
  logic [23:0]       sorted_order;
  logic [7:0]        sorted_hits;

  child_sort u_sort (
    .clk(clk),
    .rst(rst),
    .in_valid(result_valid),
    .in_slot(result_slot),
    .in_children(result_children),
    .first_valid(first_valid),
    .first_slot(first_slot),
    .first_hits(first_hits),
    .out_valid(sorted_valid),
    .out_order(sorted_order),
    .out_hits(sorted_hits)
  );

  // Stack
  logic [RAYS-1:0]   pop_set;
  logic              next_leaf;
  logic              next_overflow;
  logic              turn_park;
  logic [SLOT_W-1:0] turn_slot;
  logic [6:0]        report_depth;
  logic [RAYS-1:0]   stack_busy;

  trav_stack u_stack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .intake_valid(intake_valid),
    .intake_slot(intake_slot),
    .first_valid(first_valid),
    .first_slot(first_slot),
    .first_hits(first_hits),
    .sorted_valid(sorted_valid),
    .sorted_order(sorted_order),
    .sorted_hits(sorted_hits),
    .word_slot(word_slot),
    .word(word),
    .pop_set(pop_set),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .next_address(next_address),
    .next_visit(next_visit),
    .next_leaf(next_leaf),
    .next_end(next_end),
    .next_overflow(next_overflow),
    .turn_park(turn_park),
    .turn_slot(turn_slot),
    .result_take(result_take),
    .result_valid(result_valid),
    .result_room(result_room),
    .depth_slot(report_slot),
    .depth(report_depth),
    .stack_busy(stack_busy),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_slot(fill_req_slot),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_data(fill_rsp_data)
  );

  // Ray state
  logic              leaf_read;
  logic [SLOT_W-1:0] leaf_read_slot;
  logic              leaf_read_grant;
  logic              update_valid;
  logic [SLOT_W-1:0] update_slot;
  logic [31:0]       update_distance;
  logic [31:0]       update_primitive;
  logic              update_done;
  logic [SLOT_W-1:0] check_slot;
  logic [15:0]       check_dispatch;
  logic [15:0]       report_dispatch;
  logic [31:0]       report_primitive;
  logic              report_hit;

  ray_state u_rays (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .intake_valid(intake_valid),
    .intake_slot(intake_slot),
    .cfg_busy(cfg_busy),
    .visit_read(ray_read),
    .visit_slot(ray_read_slot),
    .lookup_next(lookup_next),
    .beat_hold(beat_hold),
    .ray_word(ray_word),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .update_distance(update_distance),
    .update_primitive(update_primitive),
    .update_done(update_done),
    .hold_pick(update_hold),
    .leaf_read(leaf_read),
    .leaf_read_slot(leaf_read_slot),
    .leaf_read_grant(leaf_read_grant),
    .release_valid(leaf_release_valid),
    .release_slot(leaf_release_slot),
    .check_slot(check_slot),
    .check_dispatch(check_dispatch),
    .report_slot(report_slot),
    .report_dispatch(report_dispatch),
    .report_primitive(report_primitive),
    .report_hit(report_hit)
  );

  // Leaves, completions and hit updates
  leaf_if u_leaf (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .intake_valid(intake_valid),
    .intake_slot(intake_slot),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .next_leaf(next_leaf),
    .next_end(next_end),
    .next_overflow(next_overflow),
    .stack_busy(stack_busy),
    .leaf_read(leaf_read),
    .leaf_read_slot(leaf_read_slot),
    .leaf_read_grant(leaf_read_grant),
    .ray_limits(ray_word[255:192]),
    .report_slot(report_slot),
    .report_address(report_address),
    .report_dispatch(report_dispatch),
    .report_primitive(report_primitive),
    .report_hit(report_hit),
    .report_depth(report_depth),
    .check_slot(check_slot),
    .check_dispatch(check_dispatch),
    .update_valid(update_valid),
    .update_slot(update_slot),
    .update_distance(update_distance),
    .update_primitive(update_primitive),
    .update_done(update_done),
    .pop_set(pop_set),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data)
  );

  // Result-to-request loop of every ray on a cache hit. Cycles in which the
  // ray is ready but another ray is picked, or the tester port stalls, are
  // not counted, since they belong to contention.
  localparam int LOOP_LIMIT = 12;

  logic [RAYS-1:0]      loop_track;
  logic [RAYS-1:0][4:0] loop_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_track <= '0;
    end else begin
      for (int ray = 0; ray < RAYS; ray++) begin
        if (result_take && box_rsp_data[140:136] == 5'(ray)) begin
          loop_track[ray] <= 1'b1;
          loop_cycles[ray] <= 5'd0;
        end else if (loop_track[ray]) begin
          if ((turn_park && turn_slot == SLOT_W'(ray))
              || (next_valid && !next_visit && next_slot == SLOT_W'(ray))
              || (lookup_miss && lookup_slot == SLOT_W'(ray))
              || (address_wait && next_slot == SLOT_W'(ray))) begin
            loop_track[ray] <= 1'b0;
          end else if (box_req_valid && !box_req_data[389] && box_req_data[388:384] == 5'(ray)) begin
            assert (loop_cycles[ray] <= 5'(LOOP_LIMIT));
            loop_track[ray] <= 1'b0;
          end else if (advance && !(ready[ray] && !picked[ray]) && loop_cycles[ray] != 5'd31) begin
            loop_cycles[ray] <= loop_cycles[ray] + 5'd1;
          end
        end
      end
    end
  end

endmodule
