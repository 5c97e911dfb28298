// Leaf hand-offs, completions and hit updates
//
// A ray that reaches a leaf or ends waits here for the leaf port, and we read
// t_hit and t_min from the ray-state macro into the port word. A leaf parks
// the ray until its hit update, which writes t_hit before it allows the next
// pop, so every later box request carries the new distance. A completion
// waits until the ray's spills and fill are done.
module leaf_if
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [1:0]          slice_id,

  input  logic                intake_valid,
  input  logic [SLOT_W-1:0]   intake_slot,

  // Turn outcome
  input  logic                next_valid,
  input  logic [SLOT_W-1:0]   next_slot,
  input  logic                next_leaf,
  input  logic                next_end,
  input  logic                next_overflow,
  input  logic [RAYS-1:0]     stack_busy,

  // Ray-state reads
  output logic                leaf_read,
  output logic [SLOT_W-1:0]   leaf_read_slot,
  input  logic                leaf_read_grant,
  input  logic [63:0]         ray_limits,
  output logic [SLOT_W-1:0]   report_slot,
  input  logic [31:0]         report_address,
  input  logic [15:0]         report_dispatch,
  input  logic [31:0]         report_primitive,
  input  logic                report_hit,
  input  logic [6:0]          report_depth,

  // Hit update
  output logic [SLOT_W-1:0]   check_slot,
  input  logic [15:0]         check_dispatch,
  output logic                update_valid,
  output logic [SLOT_W-1:0]   update_slot,
  output logic [31:0]         update_distance,
  output logic [31:0]         update_primitive,
  input  logic                update_done,
  output logic [RAYS-1:0]     pop_set,

  output logic                leaf_valid,
  input  logic                leaf_ready,
  output logic [LEAF_W-1:0]   leaf_data,
  input  logic                hit_valid,
  output logic                hit_ready,
  input  logic [HIT_W-1:0]    hit_data
);

  // Per-ray waits
  logic [RAYS-1:0]      leaf_pending;
  logic [RAYS-1:0]      done_pending;
  logic [RAYS-1:0]      hit_waiting;
  logic [RAYS-1:0][1:0] end_status;

  // Hit update register
  logic               update_held;
  logic [31:0]        held_distance;
  logic [31:0]        held_primitive;
  logic [15:0]        held_dispatch;
  logic [5:0]         held_ray;
  logic               held_hit;
  logic               held_terminate;
  logic               hit_take;
  logic               hit_clock;

  assign hit_take = hit_valid && hit_ready;

  rtu_icg u_hit_gate (
    .clk(clk),
    .enable(hit_take),
    .test_enable(scan_en),
    .gclk(hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    held_distance <= hit_data[31:0];
    held_primitive <= hit_data[63:32];
    held_dispatch <= hit_data[79:64];
    held_ray <= hit_data[85:80];
    held_hit <= hit_data[88];
    held_terminate <= hit_data[89];
  end

  // An update for a ray that does not wait for one is dropped
  logic update_match;
  logic update_finish;

  assign check_slot = SLOT_W'(held_ray);
  assign update_match = held_ray < 6'(RAYS) && hit_waiting[check_slot] && check_dispatch == held_dispatch;
  assign update_valid = update_held && update_match && held_hit;
  assign update_slot = check_slot;
  assign update_distance = held_distance;
  assign update_primitive = held_primitive;
  assign update_finish = update_held && update_match && (!held_hit || update_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_held <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      update_held <= hit_take || (update_held && update_match && !update_finish);
      hit_ready <= !(hit_take || (update_held && update_match && !update_finish));
    end
  end

  always_comb begin
    pop_set = '0;
    if (update_finish && !held_terminate) begin
      pop_set[check_slot] = 1'b1;
    end
  end

  // Port word: read the ray-state macro, then fill the port register
  logic [RAYS-1:0]   offer;
  logic              offer_found;
  logic [SLOT_W-1:0] offer_slot;
  logic              capture;
  logic [SLOT_W-1:0] capture_slot;
  logic              capture_leaf;

  assign offer = leaf_pending | (done_pending & ~stack_busy);

  always_comb begin
    offer_found = 1'b0;
    offer_slot = '0;
    for (int ray = RAYS - 1; ray >= 0; ray--) begin
      if (offer[ray]) begin
        offer_found = 1'b1;
        offer_slot = SLOT_W'(ray);
      end
    end
  end

  assign leaf_read = offer_found && (!leaf_valid || leaf_ready) && !capture;
  assign leaf_read_slot = offer_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= leaf_read && leaf_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_read && leaf_read_grant) begin
      capture_slot <= offer_slot;
      capture_leaf <= leaf_pending[offer_slot];
    end
  end

  assign report_slot = capture_slot;

  logic [1:0]        status;
  logic [31:0]       first_word;
  logic [31:0]       third_word;
  logic [7:0]        ray_number;
  logic              port_clock;

  assign status = end_status[capture_slot] == STATUS_MISS && report_hit ? STATUS_HIT : end_status[capture_slot];
  assign first_word = capture_leaf ? report_address : (report_hit ? report_primitive : 32'd0);
  assign third_word = capture_leaf ? ray_limits[31:0] : {30'd0, status};
  assign ray_number = {slice_id, 6'(capture_slot)};

  rtu_icg u_port_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    leaf_data <= {report_depth, !capture_leaf, ray_number, report_dispatch, third_word, ray_limits[63:32], first_word};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
    end else if (capture) begin
      leaf_valid <= 1'b1;
    end else if (leaf_ready) begin
      leaf_valid <= 1'b0;
    end
  end

  // Ray waits
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_pending <= '0;
      done_pending <= '0;
      hit_waiting <= '0;
    end else begin
      for (int ray = 0; ray < RAYS; ray++) begin
        logic outcome_here;
        logic capture_here;
        logic finish_here;

        outcome_here = next_valid && next_slot == SLOT_W'(ray);
        capture_here = capture && capture_slot == SLOT_W'(ray);
        finish_here = update_finish && check_slot == SLOT_W'(ray);

        if (outcome_here && next_leaf) begin
          leaf_pending[ray] <= 1'b1;
        end else if (capture_here) begin
          leaf_pending[ray] <= 1'b0;
        end

        if ((outcome_here && next_end) || (finish_here && held_terminate)) begin
          done_pending[ray] <= 1'b1;
        end else if (capture_here) begin
          done_pending[ray] <= 1'b0;
        end

        if (capture_here && capture_leaf) begin
          hit_waiting[ray] <= 1'b1;
        end else if (finish_here) begin
          hit_waiting[ray] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ray = 0; ray < RAYS; ray++) begin
      if (intake_valid && intake_slot == SLOT_W'(ray)) begin
        end_status[ray] <= STATUS_MISS;
      end else if (next_valid && next_end && next_slot == SLOT_W'(ray)) begin
        end_status[ray] <= next_overflow ? STATUS_OVERFLOW : STATUS_MISS;
      end else if (update_finish && held_terminate && check_slot == SLOT_W'(ray)) begin
        end_status[ray] <= STATUS_TERMINATED;
      end
    end
  end

endmodule
