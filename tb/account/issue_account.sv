// Issue slots of the workload by cause, bound into the unit for throughput runs only
`timescale 1ns / 1ps
package issue_account_pkg;

  typedef enum int {
    VISIT,
    LOOKUP_MISS,
    PORT_STALL,
    FILL_LAST_BEAT,
    FILL_BEAT,
    HIT_UPDATE,
    NO_RAY_LINE,
    NO_RAY_FILL,
    NO_RAY_LEAF,
    NO_RAY_SLOTS,
    NO_RAY_LOOP,
    CAUSES
  } cause_t;

  localparam int PHASES = 4;
  localparam string PHASE_NAME [PHASES] = '{"start", "window", "after", "drain"};
  localparam string CAUSE_NAME [CAUSES] = '{
    "visit",
    "pick_missed_cache",
    "box_port_stall",
    "fill_last_beat_held_for_set",
    "fill_beat",
    "hit_update",
    "no_ready_ray_line_outstanding",
    "no_ready_ray_stack_fill",
    "no_ready_ray_leaf_or_hit_update",
    "no_ready_ray_free_slots",
    "no_ready_ray_in_loop"
  };

  // Half slots, so that a lost cycle counts 1 and a lost visit 2
  longint half_slots [4][PHASES][CAUSES];
  longint cycles [PHASES];
  longint updates [PHASES];

endpackage

module issue_account
  import issue_account_pkg::*;
  import rtu_pkg::*;
(
  input logic            clk,
  input logic            rst,
  input logic            pick_valid,
  input logic            pick_now,
  input logic            advance,
  input logic            fetch_hold,
  input logic            fill_last,
  input logic            tag_collision,
  input logic            update_hold,
  input logic [RAYS-1:0] ready,
  input logic [RAYS-1:0] busy,
  input logic [RAYS-1:0] line_waiting,
  input logic [RAYS-1:0] retry_parked,
  input logic [RAYS-1:0] fill_pending,
  input logic [RAYS-1:0] leaf_parked,
  input logic            lookup_done,
  input logic            lookup_hit,
  input logic            update_writing
);

  int slice;
  int phase;

  initial begin
    string path;
    path = $sformatf("%m");
    slice = 0;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 5) == "slice[") slice = path[i + 6] - "0";
  end

  function automatic cause_t free_cause();
    if (!advance) return PORT_STALL;
    if (fetch_hold) return fill_last && tag_collision ? FILL_LAST_BEAT : FILL_BEAT;
    if (update_hold) return HIT_UPDATE;
    if ((line_waiting | retry_parked) != '0) return NO_RAY_LINE;
    if (fill_pending != '0) return NO_RAY_FILL;
    if (leaf_parked != '0) return NO_RAY_LEAF;
    if (busy != '1) return NO_RAY_SLOTS;
    return NO_RAY_LOOP;
  endfunction

  always @(posedge clk) begin
    phase = $root.rtu_tb.account_phase;
    if (!rst && phase >= 0 && phase < PHASES) begin
      if (slice == 0) cycles[phase]++;
      if (update_writing) updates[phase]++;
      if (lookup_done && !lookup_hit) half_slots[slice][phase][LOOKUP_MISS] += 2;
      if (lookup_done && lookup_hit) half_slots[slice][phase][VISIT] += 2;
      if (pick_valid && !advance) half_slots[slice][phase][PORT_STALL]++;
      else if (!pick_valid && !pick_now) half_slots[slice][phase][free_cause()]++;
    end
  end

endmodule

module issue_report
  import issue_account_pkg::*;
();

  int  reported = 0;

  function automatic longint total(int phase, int cause);
    longint sum = 0;
    for (int s = 0; s < 4; s++) sum += half_slots[s][phase][cause];
    return sum;
  endfunction

  always @(posedge $root.rtu_tb.clk) begin
    if (!reported && $root.rtu_tb.account_phase == PHASES) begin
      reported = 1;
      for (int phase = 0; phase < PHASES; phase++) begin
        automatic longint lost = 0;
        for (int cause = LOOKUP_MISS; cause < CAUSES; cause++) lost += total(phase, cause);
        $display("ACCOUNT %s cycles %0d visits %0d hit_updates %0d lost_slots %0.1f", PHASE_NAME[phase],
                 cycles[phase], total(phase, VISIT) / 2, updates[phase], real'(lost) / 2.0);
        for (int cause = LOOKUP_MISS; cause < CAUSES; cause++)
          $display("ACCOUNT %s %s %0.1f", PHASE_NAME[phase], CAUSE_NAME[cause],
                   real'(total(phase, cause)) / 2.0);
      end
    end
  end

endmodule

bind rtu_slice issue_account u_issue_account (
  .clk           (clk),
  .rst           (rst),
  .pick_valid    (pick_valid),
  .pick_now      (u_sched.pick_now),
  .advance       (advance),
  .fetch_hold    (fetch_hold),
  .fill_last     (u_fetch.fill_last),
  .tag_collision (u_fetch.tag_collision),
  .update_hold   (update_hold),
  .ready         (ready),
  .busy          (u_rays.busy),
  .line_waiting  (u_fetch.waiting),
  .retry_parked  (u_fetch.parked),
  .fill_pending  (u_stack.fill_pending),
  .leaf_parked   (u_leaf.leaf_pending | u_leaf.hit_waiting),
  .lookup_done   (u_fetch.lookup_done),
  .lookup_hit    (u_fetch.lookup_hit),
  .update_writing (u_rays.update_writing)
);

bind paterna_rtu issue_report u_issue_report ();
