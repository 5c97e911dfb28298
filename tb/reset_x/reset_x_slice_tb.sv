// Four-state reset bench of rtu_slice: no control output unknown after reset
`timescale 1ps/1ps

module reset_x_slice_tb;
  import rtu_pkg::*;
  import reset_x_pkg::*;

  localparam int HALF_PERIOD = 571;
  localparam int RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 200;
  localparam int TRAFFIC_LIMIT = 20000;
  localparam int DEPTHS [8] = '{3, 15, 0, 9, 13, 6, 1, 11};

  logic                   clk;
  logic                   rst;
  logic                   scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic [1:0]             slice_id;
  logic                   ray_in_valid;
  logic                   ray_in_ready;
  logic [RAY_IN_W-1:0]    ray_in_data;
  logic                   box_req_valid;
  logic                   box_req_ready;
  logic [BOX_REQ_W-1:0]   box_req_data;
  logic                   box_rsp_valid;
  logic                   box_rsp_ready;
  logic [BOX_RSP_W-1:0]   box_rsp_data;
  logic                   leaf_valid;
  logic                   leaf_ready;
  logic [LEAF_W-1:0]      leaf_data;
  logic                   leaf_release_valid;
  logic [SLOT_W-1:0]      leaf_release_slot;
  logic                   hit_valid;
  logic                   hit_ready;
  logic [HIT_W-1:0]       hit_data;
  logic                   miss_req_valid;
  logic                   miss_req_ready;
  logic [MISS_REQ_W-1:0]  miss_req_data;
  logic                   miss_rsp_valid;
  logic                   miss_rsp_ready;
  logic [MISS_RSP_W-1:0]  miss_rsp_data;
  logic                   spill_valid;
  logic                   spill_ready;
  logic [SPILL_W-1:0]     spill_data;
  logic                   fill_req_valid;
  logic                   fill_req_ready;
  logic [SLOT_W-1:0]      fill_req_slot;
  logic                   fill_rsp_valid;
  logic [SPILL_W-1:0]     fill_rsp_data;
  logic [31:0]            cfg_root;
  logic                   cfg_invalidate;
  logic                   cfg_busy;
  logic                   cfg_visit;
  logic                   cfg_miss;

  rtu_slice u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_id(slice_id),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data(ray_in_data),
    .box_req_valid(box_req_valid),
    .box_req_ready(box_req_ready),
    .box_req_data(box_req_data),
    .box_rsp_valid(box_rsp_valid),
    .box_rsp_ready(box_rsp_ready),
    .box_rsp_data(box_rsp_data),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .leaf_release_valid(leaf_release_valid),
    .leaf_release_slot(leaf_release_slot),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .miss_req_valid(miss_req_valid),
    .miss_req_ready(miss_req_ready),
    .miss_req_data(miss_req_data),
    .miss_rsp_valid(miss_rsp_valid),
    .miss_rsp_ready(miss_rsp_ready),
    .miss_rsp_data(miss_rsp_data),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_slot(fill_req_slot),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_data(fill_rsp_data),
    .cfg_root(cfg_root),
    .cfg_invalidate(cfg_invalidate),
    .cfg_busy(cfg_busy),
    .cfg_visit(cfg_visit),
    .cfg_miss(cfg_miss)
  );

  // Clock and cycle count
  longint cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #HALF_PERIOD clk = 1'b1;
      cycle++;
      #HALF_PERIOD clk = 1'b0;
    end
  end

  // Slot release one edge after a completion is taken, as the top gives it
  always_ff @(posedge clk) begin
    leaf_release_valid <= leaf_valid && leaf_ready && leaf_data[120];
    leaf_release_slot <= SLOT_W'(leaf_data[117:112]);
  end

  // Box tester and triangle side
  int visits;
  int completions;

  reset_x_box u_box (
    .clk(clk),
    .req_valid(box_req_valid),
    .req_ready(box_req_ready),
    .req_data(box_req_data),
    .rsp_valid(box_rsp_valid),
    .rsp_ready(box_rsp_ready),
    .rsp_data(box_rsp_data),
    .visits(visits)
  );

  reset_x_leaf u_leaf (
    .clk(clk),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .completions(completions)
  );

  // Node lines: both beats of a miss, beat 0 first
  logic [MISS_RSP_W-1:0] beats [$];
  longint                beat_due [$];

  initial begin
    miss_req_ready = 1'b0;
    miss_rsp_valid = 1'b0;
    miss_rsp_data = 'x;
  end

  always @(posedge clk) begin
    logic [511:0] node;

    if (miss_req_valid === 1'b1 && miss_req_ready) begin
      node = node_image({miss_req_data[25:0], 6'b0});
      beats.push_back({miss_req_data[29:26], 1'b0, node[255:0]});
      beats.push_back({miss_req_data[29:26], 1'b1, node[511:256]});
      beat_due.push_back(cycle + longint'($urandom_range(30, 4)));
      beat_due.push_back(0);
    end

    if (miss_rsp_valid && miss_rsp_ready === 1'b1) begin
      void'(beats.pop_front());
      void'(beat_due.pop_front());
    end

    if (beats.size() > 0 && beat_due[0] <= cycle) begin
      miss_rsp_valid <= 1'b1;
      miss_rsp_data <= beats[0];
    end else begin
      miss_rsp_valid <= 1'b0;
      miss_rsp_data <= 'x;
    end

    miss_req_ready <= $urandom_range(3, 0) != 0;
  end

  // Spilled entries per slot, as the top's page banks and memory keep them
  logic [ENTRY_W-1:0] spilled [RAYS][$];
  logic [SPILL_W-1:0] fills [$];
  longint             fill_due [$];
  int                 spills;
  int                 stack_errors;

  initial begin
    spill_ready = 1'b0;
    fill_req_ready = 1'b0;
    fill_rsp_valid = 1'b0;
    fill_rsp_data = 'x;
    spills = 0;
    stack_errors = 0;
  end

  always @(posedge clk) begin
    int slot;

    if (spill_valid === 1'b1 && spill_ready) begin
      slot = int'(spill_data[SPILL_W-1:ENTRY_W]);
      spilled[slot].push_back(spill_data[ENTRY_W-1:0]);
      spills++;
    end

    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      slot = int'(fill_req_slot);
      if (slot >= RAYS || spilled[slot].size() == 0) begin
        $display("slice bench: cycle %0d, fill of slot %0d with nothing spilled", cycle, slot);
        stack_errors++;
      end else begin
        fills.push_back({SLOT_W'(slot), spilled[slot].pop_back()});
        fill_due.push_back(cycle + longint'($urandom_range(8, 1)));
      end
    end

    if (leaf_valid === 1'b1 && leaf_ready && leaf_data[120]) begin
      spilled[int'(leaf_data[112 +: SLOT_W])].delete();
    end

    if (fills.size() > 0 && fill_due[0] <= cycle) begin
      fill_rsp_valid <= 1'b1;
      fill_rsp_data <= fills.pop_front();
      void'(fill_due.pop_front());
    end else begin
      fill_rsp_valid <= 1'b0;
      fill_rsp_data <= 'x;
    end

    spill_ready <= $urandom_range(3, 0) != 0;
    fill_req_ready <= $urandom_range(3, 0) != 0;
  end

  // Unknown control outputs, by name, with the first cycle each was seen
  string  phase;
  bit     armed;
  longint first_cycle [string];
  string  first_phase [string];
  longint unknown_samples [string];
  string  unknown_order [$];
  bit     watched [string];
  bit     unknown_at_power_up [string];
  longint samples;

  function automatic void watch(string name, logic value);
    watched[name] = 1'b1;
    if (!armed) begin
      if ($isunknown(value)) begin
        unknown_at_power_up[name] = 1'b1;
      end
    end else if ($isunknown(value)) begin
      if (!first_cycle.exists(name)) begin
        first_cycle[name] = cycle;
        first_phase[name] = phase;
        unknown_samples[name] = 0;
        unknown_order.push_back(name);
      end
      unknown_samples[name]++;
    end
  endfunction

  // Control outputs of the slice (Paterna-RTU interface, section Slice ports), sampled mid-cycle
  always @(negedge clk) begin
    samples += armed;
    watch("ray_in_ready", ray_in_ready);
    watch("box_req_valid", box_req_valid);
    watch("box_rsp_ready", box_rsp_ready);
    watch("leaf_valid", leaf_valid);
    watch("hit_ready", hit_ready);
    watch("miss_req_valid", miss_req_valid);
    watch("miss_rsp_ready", miss_rsp_ready);
    watch("spill_valid", spill_valid);
    watch("fill_req_valid", fill_req_valid);
    watch("cfg_busy", cfg_busy);
    watch("cfg_visit", cfg_visit);
    watch("cfg_miss", cfg_miss);
  end

  // Runs
  int     sent;
  longint release_cycle;
  string  trouble;

  initial begin
    armed = 1'b0;
    samples = 0;
    sent = 0;
    trouble = "";
    phase = "power-up";

    // Power-up: reset not yet driven, every data input unknown
    rst = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    slice_id = 2'd1;
    ray_in_valid = 1'b0;
    ray_in_data = 'x;
    cfg_root = 'x;
    cfg_invalidate = 1'b0;

    repeat (2) @(posedge clk);
    rst <= 1'b1;

    // The first edge that sees the reset clears every control register
    @(posedge clk);
    phase = "reset";
    armed = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    rst <= 1'b0;
    release_cycle = cycle;

    @(posedge clk);
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // Burst of rays with known data
    phase = "traffic";
    cfg_root <= 32'd0;
    @(posedge clk);
    while (sent < $size(DEPTHS)) begin
      ray_in_valid <= 1'b1;
      ray_in_data <= {16'(sent), ray_word(sent, DEPTHS[sent])};
      @(posedge clk);
      while (ray_in_ready !== 1'b1) begin
        @(posedge clk);
      end
      sent++;
      ray_in_valid <= 1'b0;
      ray_in_data <= 'x;
      repeat ($urandom_range(6, 0)) @(posedge clk);
    end

    fork
      wait (completions == $size(DEPTHS));
      repeat (TRAFFIC_LIMIT) @(posedge clk);
    join_any
    disable fork;

    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);

    // Traffic must have run as the tree asks
    if (completions != $size(DEPTHS)) begin
      trouble = $sformatf("%0d of %0d rays completed", completions, $size(DEPTHS));
    end else if (stack_errors != 0) begin
      trouble = $sformatf("%0d fills without a spilled entry", stack_errors);
    end else begin
      foreach (DEPTHS[ray]) begin
        int leaves;
        leaves = u_leaf.leaf_count.exists(ray) ? u_leaf.leaf_count[ray] : 0;
        if (trouble == "" && leaves != DEPTHS[ray] + 1) begin
          trouble = $sformatf("ray %0d handed off %0d leaves, not %0d", ray, leaves, DEPTHS[ray] + 1);
        end
      end
    end

    $display("slice bench: %0d of %0d control outputs unknown before reset",
             unknown_at_power_up.num(), watched.num());
    $display("slice bench: reset released at cycle %0d, %0d rays, %0d visits, %0d spills, %0d samples, end at cycle %0d",
             release_cycle, sent, visits, spills, samples, cycle);
    report("rtu_slice");
    $finish;
  end

  task automatic report(string level);
    string names;

    foreach (unknown_order[index]) begin
      string name;
      name = unknown_order[index];
      $display("%s: %s unknown first at cycle %0d (%s), in %0d of %0d samples",
               level, name, first_cycle[name], first_phase[name], unknown_samples[name], samples);
      names = {names, index == 0 ? "" : ", ", $sformatf("%s at cycle %0d", name, first_cycle[name])};
    end

    if (unknown_order.size() != 0) begin
      $error("FOURSTATE %s FAIL: unknown %s", level, names);
    end else if (trouble != "" || samples == 0) begin
      $error("FOURSTATE %s FAIL: traffic did not run (%s)", level, trouble == "" ? "no samples" : trouble);
    end else begin
      $display("FOURSTATE %s PASS: %0d control outputs known in all %0d cycles from the first reset edge",
               level, watched.num(), samples);
    end
  endtask

endmodule
