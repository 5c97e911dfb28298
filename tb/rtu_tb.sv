// Self-checking top-level testbench of paterna_rtu
`timescale 1ns / 1ps

module rtu_tb;
  import rtu_tb_pkg::*;

  localparam logic [31:0] RING_ID = 32'h5254_5501;
  localparam logic [23:0] REG_ID = 24'h000;
  localparam logic [23:0] REG_SCRATCH = 24'h004;
  localparam logic [23:0] REG_STATUS = 24'h008;
  localparam logic [23:0] REG_ROOT = 24'h100;
  localparam logic [23:0] REG_STACK_BASE = 24'h104;
  localparam logic [23:0] REG_CONTROL = 24'h108;
  localparam logic [23:0] REG_RAYS_DONE = 24'h10C;
  localparam logic [23:0] REG_VISITS = 24'h110;
  localparam logic [23:0] REG_MISSES = 24'h114;
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ANSWER = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam int WINDOW = 4000;
  localparam real RING_PERIOD = 10.0;

  real   period_ns = 1.142857;
  string test = "random";
  int    seed = 1;

  // Ports
  logic         clk = 0;
  logic         rst_n = 1;
  logic         ring_clk = 0;
  logic         ring_rst_n = 1;
  logic         scan_en = 0;
  logic [rtu_pkg::CHAINS-1:0] scan_in = '0;
  logic [rtu_pkg::CHAINS-1:0] scan_out;
  logic         ray_valid = 0;
  logic         ray_ready;
  logic [255:0] ray_data = '0;
  logic [3:0]   box_req_valid;
  logic [3:0]   box_req_ready;
  logic [390:0] box_req_data [4];
  logic [3:0]   box_rsp_valid;
  logic [3:0]   box_rsp_ready;
  logic [140:0] box_rsp_data [4];
  logic         leaf_valid;
  logic         leaf_ready = 0;
  logic [127:0] leaf_data;
  logic         hit_valid = 0;
  logic         hit_ready;
  logic [95:0]  hit_data = '0;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic         l1_req_write;
  logic [31:0]  l1_req_addr;
  logic [31:0]  l1_req_be;
  logic [7:0]   l1_req_tag;
  logic [255:0] l1_req_wdata;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_tag;
  logic [255:0] l1_rsp_data;
  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  paterna_rtu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .box0_req_valid (box_req_valid[0]),
    .box0_req_ready (box_req_ready[0]),
    .box0_req_data  (box_req_data[0]),
    .box0_rsp_valid (box_rsp_valid[0]),
    .box0_rsp_ready (box_rsp_ready[0]),
    .box0_rsp_data  (box_rsp_data[0]),
    .box1_req_valid (box_req_valid[1]),
    .box1_req_ready (box_req_ready[1]),
    .box1_req_data  (box_req_data[1]),
    .box1_rsp_valid (box_rsp_valid[1]),
    .box1_rsp_ready (box_rsp_ready[1]),
    .box1_rsp_data  (box_rsp_data[1]),
    .box2_req_valid (box_req_valid[2]),
    .box2_req_ready (box_req_ready[2]),
    .box2_req_data  (box_req_data[2]),
    .box2_rsp_valid (box_rsp_valid[2]),
    .box2_rsp_ready (box_rsp_ready[2]),
    .box2_rsp_data  (box_rsp_data[2]),
    .box3_req_valid (box_req_valid[3]),
    .box3_req_ready (box_req_ready[3]),
    .box3_req_data  (box_req_data[3]),
    .box3_rsp_valid (box_rsp_valid[3]),
    .box3_rsp_ready (box_rsp_ready[3]),
    .box3_rsp_data  (box_rsp_data[3]),
    .leaf_valid     (leaf_valid),
    .leaf_ready     (leaf_ready),
    .leaf_data      (leaf_data),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit_data       (hit_data),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_write   (l1_req_write),
    .l1_req_addr    (l1_req_addr),
    .l1_req_be      (l1_req_be),
    .l1_req_tag     (l1_req_tag),
    .l1_req_wdata   (l1_req_wdata),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_ready   (l1_rsp_ready),
    .l1_rsp_tag     (l1_rsp_tag),
    .l1_rsp_data    (l1_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Models
  box_tester u_box0 (
    .port      (2'd0),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (box_req_valid[0]),
    .req_ready (box_req_ready[0]),
    .req_data  (box_req_data[0]),
    .rsp_valid (box_rsp_valid[0]),
    .rsp_ready (box_rsp_ready[0]),
    .rsp_data  (box_rsp_data[0])
  );

  box_tester u_box1 (
    .port      (2'd1),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (box_req_valid[1]),
    .req_ready (box_req_ready[1]),
    .req_data  (box_req_data[1]),
    .rsp_valid (box_rsp_valid[1]),
    .rsp_ready (box_rsp_ready[1]),
    .rsp_data  (box_rsp_data[1])
  );

  box_tester u_box2 (
    .port      (2'd2),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (box_req_valid[2]),
    .req_ready (box_req_ready[2]),
    .req_data  (box_req_data[2]),
    .rsp_valid (box_rsp_valid[2]),
    .rsp_ready (box_rsp_ready[2]),
    .rsp_data  (box_rsp_data[2])
  );

  box_tester u_box3 (
    .port      (2'd3),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (box_req_valid[3]),
    .req_ready (box_req_ready[3]),
    .req_data  (box_req_data[3]),
    .rsp_valid (box_rsp_valid[3]),
    .rsp_ready (box_rsp_ready[3]),
    .rsp_data  (box_rsp_data[3])
  );

  logic [31:0] stack_base_value = '0;
  logic [31:0] root_value = '0;

  l1_model u_l1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .stack_base (stack_base_value),
    .req_valid  (l1_req_valid),
    .req_ready  (l1_req_ready),
    .req_write  (l1_req_write),
    .req_addr   (l1_req_addr),
    .req_be     (l1_req_be),
    .req_tag    (l1_req_tag),
    .req_wdata  (l1_req_wdata),
    .rsp_valid  (l1_rsp_valid),
    .rsp_ready  (l1_rsp_ready),
    .rsp_tag    (l1_rsp_tag),
    .rsp_data   (l1_rsp_data)
  );

  ray_requester u_requester (
    .clk        (clk),
    .rst_n      (rst_n),
    .ray_valid  (ray_valid),
    .ray_ready  (ray_ready),
    .ray_data   (ray_data),
    .leaf_valid (leaf_valid),
    .leaf_ready (leaf_ready),
    .leaf_data  (leaf_data)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;

  // Main reset window
  bit main_window = 1;
  int edges_after_fall = 0;
  int edges_after_rise = -1;
  bit reset_seen_main = 0;

  always @(negedge rst_n) begin
    main_window = 1;
    edges_after_fall = 0;
    edges_after_rise = -1;
    reset_seen_main = 1;
  end

  always @(posedge rst_n) edges_after_rise = 0;

  // Beat 0 taken on a box port since the last reset, so its beat 1 is due
  logic [3:0] beat1_due = '0;
  realtime    main_leave_time = 0;

  always @(negedge rst_n) beat1_due = '0;

  // Once the logic is out of reset, a valid offers only work of a ray taken since the reset
  function automatic void check_work_since_reset();
    int index;
    for (int k = 0; k < 4; k++) begin
      if (box_req_valid[k] !== 1'b1) continue;
      index = by_ident[box_req_data[k][271:256]];
      if (!box_req_data[k][389] && (index < 0 || !inst[index].live))
        fail($sformatf("box %0d offers beat 0 of ray 0x%04h, which was not taken since the reset",
                       k, box_req_data[k][271:256]));
      if (box_req_data[k][389] && !beat1_due[k])
        fail($sformatf("box %0d offers beat 1 of tag %0d without a beat 0 since the reset", k,
                       box_req_data[k][388:384]));
    end
    index = by_dispatch[leaf_data[111:96]];
    if (leaf_valid === 1'b1 && (index < 0 || !inst[index].live))
      fail($sformatf("leaf port offers dispatch %0d, which was not taken since the reset",
                     leaf_data[111:96]));
    if (l1_req_valid === 1'b1 && dispatch_count == 0)
      fail("L1 request offered before any ray was taken since the reset");
  endfunction

  always @(posedge clk) begin
    if (!main_window) check_work_since_reset();
    for (int k = 0; k < 4; k++)
      if (box_req_valid[k] && box_req_ready[k]) beat1_due[k] = !box_req_data[k][389];
    if (main_window) begin
      edges_after_fall++;
      if (rst_n && edges_after_rise >= 0) edges_after_rise++;
      if (ray_ready !== 1'b0 || hit_ready !== 1'b0 || box_rsp_ready !== 4'b0
          || l1_rsp_ready !== 1'b0)
        fail($sformatf("a ready is not low at edge %0d of the main reset (%s)", edges_after_fall,
                       $sformatf("ray %b hit %b box %b l1 %b", ray_ready, hit_ready,
                                 box_rsp_ready, l1_rsp_ready)));
      if (edges_after_fall >= 3
          && (leaf_valid !== 1'b0 || box_req_valid !== 4'b0 || l1_req_valid !== 1'b0))
        fail($sformatf("a valid is not low at edge %0d of the main reset (leaf %b box %b l1 %b)",
                       edges_after_fall, leaf_valid, box_req_valid, l1_req_valid));
      if (edges_after_rise == 2) begin
        main_window = 0;
        main_leave_time = $realtime;
      end
    end else if ($isunknown({ray_ready, hit_ready, box_rsp_ready, l1_rsp_ready, leaf_valid,
                             box_req_valid, l1_req_valid})) begin
      fail({"a valid or ready of the unit is unknown out of reset: ",
            $sformatf("readies of ray %b hit %b box %b l1 %b, ", ray_ready, hit_ready,
                      box_rsp_ready, l1_rsp_ready),
            $sformatf("valids of leaf %b box %b l1 %b", leaf_valid, box_req_valid,
                      l1_req_valid)});
    end
  end

  // Epoch of the scoreboard
  always @(posedge clk) begin
    if (reset_seen_main) begin
      new_epoch();
      root_value = '0;
      stack_base_value = '0;
      if (rst_n) reset_seen_main = 0;
    end
  end

  // Ray dispatch
  int  dispatch_next = 0;
  int  dispatch_end = 0;
  int  offered_ray = -1;
  int  stalled_cycles = 0;
  bit  invalidate_pending = 0;
  bit  invalidate_strict = 0;
  longint first_dispatch_cycle = -1;
  longint last_completion_cycle = 0;

  // Part of the workload run, for monitors of issue slots outside the bench: start, window, after it,
  // drain once every ray is sent, and done
  int account_phase = -1;

  always @(posedge clk)
    if (account_phase == 2 && dispatch_next >= dispatch_end && !ray_valid) account_phase = 3;

  always @(posedge clk) begin
    if (ray_valid && ray_ready) begin
      if (invalidate_strict) fail("ray taken while an invalidate waits for rays in flight");
      if (first_dispatch_cycle < 0) first_dispatch_cycle = cycle;
      if (live >= 4 * SLOTS)
        $display("all slots held: leaf port valid %b ready %b completion %b dispatch %0d",
                 leaf_valid, leaf_ready, leaf_data[120], leaf_data[111:96]);
      ray_taken(offered_ray);
      offered_ray = -1;
    end
    if (!ray_valid || ray_ready) begin
      if (dispatch_next < dispatch_end) begin
        ray_valid <= 1;
        ray_data <= ray_file[dispatch_next];
        offered_ray = dispatch_next;
        dispatch_next++;
      end else begin
        ray_valid <= 0;
      end
    end
    if (ray_valid && !ray_ready && !main_window && live < 4 * SLOTS && !invalidate_pending)
      stalled_cycles++;
    else
      stalled_cycles = 0;
    if (stalled_cycles > 200)
      fail($sformatf("ray_ready low for 200 cycles with %0d of %0d slots held", live, 4 * SLOTS));
  end

  // An invalidate shows as ray_ready low in a cycle that no accept explains
  bit invalidate_watch = 0;
  bit invalidate_shown = 0;
  bit accept_last = 0;

  always @(posedge clk) begin
    if (invalidate_watch && ray_ready === 1'b0 && !accept_last && !main_window)
      invalidate_shown = 1;
    accept_last = ray_valid && ray_ready;
  end

  // Leaf port and triangle side
  typedef struct {
    logic [95:0] data;
    longint      due;
    int          index;
    bit          stray;
  } update_t;

  update_t     updates [$];
  bit          current_stray;
  int          current_index;
  int          leaf_stall = 0;
  bit          reset_seen_leaf = 0;
  bit          leaf_last_valid = 0;
  bit          leaf_last_ready = 0;
  logic [127:0] leaf_last_data;
  int          last_progress = 0;
  longint      progress_cycle = 0;

  int          leaf_reset_edges = 0;

  always @(negedge rst_n) begin
    reset_seen_leaf = 1;
    leaf_reset_edges = 0;
  end

  // Updates of rays that a phase keeps parked wait until it lets them go
  bit          update_hold [MAX_INSTANCES];

  // Oldest due entry or a random one, so nothing waits for long
  function automatic int pick_due_update();
    int due [$];
    foreach (updates[i])
      if (updates[i].due <= cycle && !(updates[i].index >= 0 && update_hold[updates[i].index]))
        due.push_back(i);
    if (due.size() == 0) return -1;
    if (chance(50)) return due[0];
    return due[random_range(0, due.size() - 1)];
  endfunction

  function automatic update_t stray_update(int slice = -1);
    update_t     stray;
    int          index;
    logic [7:0]  number;
    logic [15:0] dispatch;
    number = 8'(random32());
    number[5] = 1'b0;
    if (slice >= 0) number[7:6] = 2'(slice);
    dispatch = 16'(random32());
    index = by_number[number];
    if (index >= 0) dispatch = inst[index].dispatch ^ 16'h8000;
    else dispatch[15] = 1'b1;
    stray.data = {6'd0, 1'b1, 1'b1, number, dispatch, random32(), 32'h0000_1000};
    stray.due = cycle;
    stray.index = -1;
    stray.stray = 1;
    return stray;
  endfunction

  // Wrong-slice updates: a waiting ray's dispatch number and slot under another slice's ray number,
  // which must be dropped (Paterna-RTU interface, section Hit update). The other slice is taken in
  // turn so that every pair of slices is tried.
  int wrong_slice_pct = 0;
  int wrong_slice_sent [4][4];
  int wrong_slice_turn [4];

  function automatic bit wrong_slice_update(output update_t stray);
    int         chosen;
    logic [1:0] own;
    logic [1:0] named;
    if (updates.size() == 0) return 0;
    chosen = random_range(0, updates.size() - 1);
    stray = updates[chosen];
    own = stray.data[87:86];
    named = own ^ 2'(1 + wrong_slice_turn[own] % 3);
    wrong_slice_turn[own]++;
    wrong_slice_sent[own][named]++;
    stray.data[87:86] = named;
    stray.data[89:88] = 2'b11;
    stray.data[63:0] = {random32(), 32'h0000_1000};
    stray.index = -1;
    stray.stray = 1;
    return 1;
  endfunction

  task automatic check_wrong_slice(input int least);
    for (int own = 0; own < 4; own++)
      for (int named = 0; named < 4; named++)
        if (own != named && wrong_slice_sent[own][named] < least)
          fail($sformatf("%0d updates of slice %0d rays sent under slice %0d, fewer than %0d",
                         wrong_slice_sent[own][named], own, named, least));
    $display("ooo: wrong-slice updates sent, by slice of the ray: %0d %0d %0d %0d",
             wrong_slice_turn[0], wrong_slice_turn[1], wrong_slice_turn[2], wrong_slice_turn[3]);
  endtask

  // Bursts of strays, each naming another slice than the one before, taken one per cycle
  int burst_pct = 0;
  int burst_left = 0;
  int burst_slice = 0;

  // Hit port rule (Paterna-RTU interface, section Hit update). Index 0 of the history is the
  // newest update taken, and edges are counted here so that the stamps do not race with cycle.
  longint hit_edge = 0;
  longint taken_edge [3];
  int     taken_slice [3];
  int     taken_count = 0;
  bit     taken_last = 0;
  bit     ready_last = 0;
  bit     low_single = 0;
  int     hit_falls = 0;
  int     hit_falls_open = 0;
  int     back_to_back [4][4];

  // Slices 1 and 3 share one path from the hit port
  function automatic int hit_path(int slice);
    return slice == 3 ? 1 : slice;
  endfunction

  function automatic bit hit_write_open(int path, longint taken_before);
    for (int i = 0; i < instances; i++)
      if (inst[i].live && hit_path(inst[i].slice) == path && inst[i].open_update >= 0
          && inst[i].open_update < taken_before)
        return 1;
    return 0;
  endfunction

  function automatic void hit_port_edge();
    bit taken;
    bit open;
    hit_edge++;
    if (main_window) begin
      taken_count = 0;
      taken_last = 0;
      low_single = 0;
      ready_last = hit_ready;
      return;
    end

    if (hit_ready === 1'b0 && ready_last) begin
      if (!taken_last)
        fail("hit_ready fell with no hit update taken at the edge before");
      if (taken_count < 2)
        fail("hit_ready fell behind the first hit update since reset");
      open = hit_write_open(hit_path(taken_slice[1]), taken_edge[1]);
      if (!open && (taken_count < 3 || hit_path(taken_slice[2]) != hit_path(taken_slice[1])))
        fail($sformatf("hit_ready fell after updates for slices %0d, %0d and %0d, %s",
                       taken_slice[2], taken_slice[1], taken_slice[0],
                       "with no hit write open on the middle one's path"));
      hit_falls++;
      if (open) hit_falls_open++;
      low_single = !open;
    end else if (hit_ready === 1'b0 && low_single) begin
      fail($sformatf("hit_ready low for a second cycle behind an update for slice %0d %s",
                     taken_slice[1], "with no hit write open on its path"));
    end else begin
      low_single = 0;
    end

    taken = hit_valid && hit_ready;
    if (taken) begin
      for (int k = 2; k > 0; k--) begin
        taken_edge[k] = taken_edge[k - 1];
        taken_slice[k] = taken_slice[k - 1];
      end
      taken_edge[0] = hit_edge;
      taken_slice[0] = int'(hit_data[87:86]);
      taken_count++;
      if (taken_count >= 3 && taken_edge[2] == hit_edge - 2 && taken_edge[1] == hit_edge - 1)
        back_to_back[taken_slice[2]][taken_slice[1]]++;
    end
    taken_last = taken;
    ready_last = hit_ready;
  endfunction

  task automatic check_back_to_back(input int least);
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        if (first != second && back_to_back[first][second] < least)
          fail($sformatf("%0d updates for slice %0d taken right after one for slice %0d, %s %0d",
                         back_to_back[first][second], second, first,
                         "each with a third right behind, fewer than", least));
    $display("ooo: hit_ready fell %0d times, %0d of them with a hit write open", hit_falls,
             hit_falls_open);
  endtask

  always @(posedge clk) begin
    if (!rst_n || reset_seen_leaf) begin
      updates.delete();
      hit_valid <= 0;
      burst_left = 0;
      taken_count = 0;
      taken_last = 0;
      low_single = 0;
      ready_last = 0;
      leaf_ready <= 0;
      leaf_last_valid = 0;
      if (rst_n) leaf_reset_edges++;
      if (leaf_reset_edges >= 2) reset_seen_leaf = 0;
    end else begin
      // Hit updates
      hit_port_edge();
      if (hit_valid && hit_ready) begin
        if (!current_stray) begin
          hit_applied(current_index, hit_data);
          if (hit_data[88]) inst[current_index].open_update = hit_edge;
        end
        hit_valid <= 0;
      end
      if (!hit_valid || hit_ready) begin
        int chosen;
        chosen = pick_due_update();
        if (burst_left == 0 && burst_pct > 0 && chance(burst_pct)) burst_left = 8;
        if (burst_left > 0) begin
          update_t stray;
          burst_slice = (burst_slice + random_range(1, 3)) % 4;
          stray = stray_update(burst_slice);
          burst_left--;
          hit_valid <= 1;
          hit_data <= stray.data;
          current_stray = 1;
        end else if (chance(stray_pct)) begin
          update_t stray;
          if (!(wrong_slice_pct > 0 && chance(wrong_slice_pct) && wrong_slice_update(stray)))
            stray = stray_update();
          hit_valid <= 1;
          hit_data <= stray.data;
          current_stray = 1;
        end else if (chosen >= 0) begin
          hit_valid <= 1;
          hit_data <= updates[chosen].data;
          current_stray = 0;
          current_index = updates[chosen].index;
          updates.delete(chosen);
        end else begin
          hit_valid <= 0;
        end
      end

      // Leaves and completions
      if (leaf_last_valid && !leaf_last_ready && (!leaf_valid || leaf_data != leaf_last_data))
        fail("leaf port word dropped or changed before it was taken");
      if (leaf_valid && $isunknown(leaf_data)) fail("leaf port data unknown");
      if (leaf_valid && leaf_ready) begin
        if (leaf_data[120]) begin
          if (u_l1.stack_read_number == int'(leaf_data[119:112]))
            fail($sformatf("completion of ray number 0x%02h while its stack read is outstanding",
                           leaf_data[119:112]));
          completion_taken(leaf_data);
          last_completion_cycle = cycle;
        end else begin
          update_t   update;
          triangle_t answer;
          int        index;
          index = leaf_taken(leaf_data);
          answer = triangle_answer(leaf_data[31:0], leaf_data[63:32], leaf_data[95:64]);
          // The unit takes every hit as the closest, so the triangle side must report only
          // nearer ones. Distances are positive floats here, whose bit patterns order as integers.
          if (answer.hit && answer.distance >= leaf_data[63:32])
            fail($sformatf("triangle side reports a hit at %08h for a hand-off with t_hit %08h",
                           answer.distance, leaf_data[63:32]));
          update.data = {6'd0, answer.terminate, answer.hit, leaf_data[119:112],
                         leaf_data[111:96], answer.hit_primitive, answer.distance};
          update.due = cycle + longint'(random_range(hit_delay_min, hit_delay_max));
          update.index = index;
          update.stray = 0;
          updates.push_back(update);
        end
      end
      leaf_last_valid = leaf_valid;
      leaf_last_ready = leaf_ready;
      leaf_last_data = leaf_data;
      if (leaf_stall > 0) begin
        leaf_stall--;
        leaf_ready <= 0;
      end else if (chance(leaf_stall_pct)) begin
        leaf_stall = random_range(1, leaf_stall_max);
        leaf_ready <= 0;
      end else begin
        leaf_ready <= chance(leaf_ready_pct);
      end
    end

    // Progress watchdog
    if (visits_epoch + leaves_epoch + completions != last_progress || live == 0
        || main_window) begin
      last_progress = visits_epoch + leaves_epoch + completions;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > 20000) begin
      for (int i = 0; i < instances; i++)
        if (inst[i].live)
          $display("in flight: dispatch %0d ray %0d slice %0d number %0d %s", inst[i].dispatch,
                   inst[i].ray, inst[i].slice, inst[i].number,
                   $sformatf("visits %0d leaves %0d parked %0b", inst[i].visits,
                             inst[i].leaves, inst[i].parked));
      fail($sformatf("no progress for 20000 cycles with %0d rays in flight", live));
    end
  end

  // Node visits for the throughput figure, and hit updates that carry a hit, in all and by slice
  int visit_transfers = 0;
  int hit_transfers = 0;
  int slice_visits [4] = '{0, 0, 0, 0};
  int slice_hits [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (box_req_valid[k] && box_req_ready[k] && !box_req_data[k][389]) begin
        visit_transfers++;
        slice_visits[k]++;
      end
    end
    if (hit_valid && hit_ready && hit_data[88]) begin
      hit_transfers++;
      slice_hits[hit_data[87:86]]++;
    end
  end


  // Ring checker: every word passes one cycle later unless the node answers it
  localparam int NODE_RESET = 0;
  localparam int NODE_WAKING = 1;
  localparam int NODE_ANSWERS = 2;

  int          ring_resets = 0;
  bit          ring_low_seen = 1;
  int          ring_edges_after_release = 0;
  int          node_state = NODE_RESET;
  bit          last_in_valid = 0;
  logic [31:0] last_in_data = '0;
  bit          last_in_header = 0;
  int          last_in_state = NODE_RESET;
  bit          in_packet = 0;
  bit          answer_data_free = 0;
  int          ring_edges = 0;

  always @(negedge ring_rst_n) begin
    ring_low_seen = 1;
    ring_resets++;
  end

  bit ring_trace = 0;

  always @(posedge ring_clk) begin
    bit addressed;
    bit answered;
    bit passed;
    ring_edges++;
    if (ring_trace)
      $display("ring %0d: in %b %08h out %b %08h", ring_edges, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);

    // Node state at this edge
    if (!ring_rst_n) begin
      node_state = NODE_RESET;
      ring_edges_after_release = 0;
    end else if (ring_low_seen) begin
      ring_low_seen = 0;
      ring_edges_after_release = 1;
      node_state = NODE_WAKING;
    end else begin
      ring_edges_after_release++;
      node_state = ring_edges_after_release <= 2 ? NODE_WAKING : NODE_ANSWERS;
    end


    if (ring_edges > 2) begin
      if (ring_out_valid !== last_in_valid)
        fail($sformatf("ring word valid %b left as %b", last_in_valid, ring_out_valid));
      if (last_in_valid && last_in_header) begin
        addressed = last_in_data[29:24] == 6'd5 && !last_in_data[31];
        answered = ring_out_data[31] && ring_out_data[29:0] == last_in_data[29:0];
        passed = ring_out_data === last_in_data;
        // A header that meets a reset edge on its way through may go either way
        if (addressed && last_in_state == NODE_ANSWERS && node_state == NODE_ANSWERS && !answered)
          fail($sformatf("ring header %08h for the node left unanswered as %08h", last_in_data,
                         ring_out_data));
        if (addressed && last_in_state == NODE_RESET && node_state == NODE_RESET && !passed)
          fail($sformatf("ring header %08h changed to %08h while the node is in reset",
                         last_in_data, ring_out_data));
        if (addressed && !passed && !answered)
          fail($sformatf("ring header %08h left as %08h", last_in_data, ring_out_data));
        if (!addressed && !passed)
          fail($sformatf("ring word %08h for another node changed to %08h", last_in_data,
                         ring_out_data));
        answer_data_free = addressed && answered && !passed;
      end else if (last_in_valid) begin
        if (!answer_data_free && ring_out_data !== last_in_data)
          fail($sformatf("ring data word %08h changed to %08h", last_in_data, ring_out_data));
        answer_data_free = 0;
      end
    end

    last_in_header = ring_in_valid && !in_packet;
    in_packet = ring_in_valid && !in_packet;
    last_in_valid = ring_in_valid;
    last_in_data = ring_in_data;
    last_in_state = node_state;
  end

  // Ring output as the next node takes it, through 300 ps of wire
  localparam real WIRE_NS = 0.3;
  logic        wire_valid = 0;
  logic [31:0] wire_data = '0;

  always @(ring_out_valid) wire_valid <= #(WIRE_NS) ring_out_valid;
  always @(ring_out_data) wire_data <= #(WIRE_NS) ring_out_data;

  // Ring master
  // Drives on the falling edge and samples on the rising edge, as the next node would
  task automatic ring_packet(input logic [31:0] header, input logic [31:0] data,
                             output logic [31:0] answer_header, output logic [31:0] answer_data,
                             output bit clean);
    int resets_before;
    resets_before = ring_resets;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(posedge ring_clk);
    answer_header = ring_out_data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = random32();
    @(posedge ring_clk);
    answer_data = ring_out_data;
    clean = ring_resets == resets_before && ring_rst_n;
    if (ring_trace)
      $display("ring packet %08h %08h answered %08h %08h, clean %0b", header, data,
               answer_header, answer_data, clean);
  endtask

  function automatic logic [31:0] ring_header(logic [1:0] kind, logic [23:0] address);
    return {kind, 6'd5, address};
  endfunction

  // Sends until answered; busy answers are counted and retried
  task automatic ring_access(input logic [1:0] kind, input logic [23:0] address,
                             input logic [31:0] data, output logic [1:0] answer_kind,
                             output logic [31:0] answer_data, output int busy);
    logic [31:0] header;
    logic [31:0] answer_header;
    bit          clean;
    int          tries;
    header = ring_header(kind, address);
    busy = 0;
    tries = 0;
    forever begin
      ring_packet(header, data, answer_header, answer_data, clean);
      tries++;
      if (tries > 400) fail($sformatf("ring access to 0x%03h never answered", address));
      if (clean && answer_header[31]) begin
        answer_kind = answer_header[31:30];
        if (answer_kind == KIND_ERROR && answer_data == 32'd1) begin
          busy++;
          repeat (random_range(0, 2)) @(negedge ring_clk);
        end else begin
          if (kind == KIND_WRITE && answer_kind == KIND_ANSWER && answer_data != data)
            fail($sformatf("ring write to 0x%03h answered with data %08h", address, answer_data));
          break;
        end
      end
    end
  endtask

  function automatic bit main_register(logic [23:0] address);
    return address >= REG_ROOT && address <= REG_MISSES;
  endfunction

  task automatic ring_read(input logic [23:0] address, output logic [31:0] value);
    logic [1:0] kind;
    int         busy;
    ring_access(KIND_READ, address, random32(), kind, value, busy);
    if (kind != KIND_ANSWER)
      fail($sformatf("ring read of 0x%03h answered with kind %0d code %0d", address, kind, value));
    if (main_register(address) && busy == 0)
      fail($sformatf("ring read of main register 0x%03h answered without busy first", address));
    if (!main_register(address) && busy != 0)
      fail($sformatf("ring read of ring register 0x%03h answered busy", address));
  endtask

  task automatic ring_write(input logic [23:0] address, input logic [31:0] value);
    logic [1:0]  kind;
    logic [31:0] answer;
    int          busy;
    ring_access(KIND_WRITE, address, value, kind, answer, busy);
    if (kind != KIND_ANSWER || answer != value)
      fail($sformatf("ring write of 0x%03h answered with kind %0d data %08h", address, kind,
                     answer));
    if (main_register(address) && busy == 0)
      fail($sformatf("ring write of main register 0x%03h answered without busy first", address));
    if (address == REG_ROOT) root_value = value;
    if (address == REG_STACK_BASE) stack_base_value = value;
  endtask

  task automatic ring_expect(input logic [23:0] address, input logic [31:0] value);
    logic [31:0] got;
    ring_read(address, got);
    if (got != value)
      fail($sformatf("register 0x%03h reads %08h, expected %08h", address, got, value));
  endtask

  task automatic ring_expect_error(input logic [1:0] kind, input logic [23:0] address,
                                   input logic [31:0] data, input logic [31:0] code);
    logic [1:0]  answer_kind;
    logic [31:0] answer;
    int          busy;
    ring_access(kind, address, data, answer_kind, answer, busy);
    if (answer_kind != KIND_ERROR || answer != code)
      fail($sformatf("ring access kind %0d to 0x%03h answered with kind %0d data %08h, %s",
                     kind, address, answer_kind, answer, $sformatf("expected error %0d", code)));
    if (code == 2 && busy != 0) fail("main-clock access in reset answered busy");
  endtask

  function automatic int counter_now(logic [23:0] address);
    return address == REG_VISITS ? visits_epoch : completions_epoch;
  endfunction

  // Reads a counter while it moves: the value lies between the counts before and after
  task automatic ring_expect_between(input logic [23:0] address);
    int          count_before;
    logic [31:0] got;
    count_before = counter_now(address);
    ring_read(address, got);
    if (int'(got) < count_before || int'(got) > counter_now(address))
      fail($sformatf("register 0x%03h reads %0d, outside %0d..%0d", address, got, count_before,
                     counter_now(address)));
  endtask

  // Sequences
  task automatic configure();
    ring_write(REG_STACK_BASE, case_info[1]);
    ring_write(REG_ROOT, case_info[0]);
    ring_expect(REG_STACK_BASE, case_info[1]);
    ring_expect(REG_ROOT, case_info[0]);
  endtask

  // Resets fall just after time 0, so the asynchronous clears see an edge
  // The unit's own assertions start once its first reset has passed, because a netlist run from a random start
  // holds any state, and a registered slice reset any value, until the reset reaches them.
  task automatic power_up();
    $assertoff(0, dut);
    #(0.1);
    rst_n = 0;
    ring_rst_n = 0;
    #(23.7);
    ring_rst_n = 1;
    #(5.3);
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge clk);
    $asserton(0, dut);
  endtask

  task automatic dispatch(input int first, input int last);
    dispatch_next = first;
    dispatch_end = last;
  endtask

  // Rays sent in order, each range once the one before is taken
  task automatic send(input int first, input int last);
    dispatch(first, last);
    while (dispatch_next < dispatch_end || ray_valid) @(posedge clk);
  endtask

  task automatic wait_done(input string what);
    longint start_cycle;
    start_cycle = cycle;
    while (dispatch_next < dispatch_end || ray_valid || live > 0) begin
      @(posedge clk);
      if (cycle - start_cycle > 400000) fail({"timeout waiting for ", what});
    end
    repeat (10) @(posedge clk);
  endtask

  // Stack writes of completed rays may still wait for the L1 port
  task automatic wait_l1_idle();
    int quiet;
    quiet = 0;
    for (int k = 0; k < 20000 && quiet < 300; k++) begin
      @(posedge clk);
      quiet = l1_req_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Holds rst_n low for a time, starting between two edges
  task automatic main_reset(input real low_ns, input real offset);
    @(posedge clk);
    #(period_ns * offset);
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.4);
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1;
  endtask

  // The node sees the main reset through a synchronizer, so it may answer error 2 a little longer
  task automatic wait_main_awake();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > 20) fail("STATUS shows the main reset long after it ended");
    end while (status[0]);
  endtask

  task automatic check_counters();
    logic [31:0] misses;
    ring_expect(REG_RAYS_DONE, completions_epoch);
    ring_expect(REG_VISITS, visits_epoch);
    ring_read(REG_MISSES, misses);
    if (int'(misses) < u_l1.line_reads_epoch || int'(misses) > visits_epoch)
      fail($sformatf("MISSES reads %0d with %0d line reads and %0d visits", misses,
                     u_l1.line_reads_epoch, visits_epoch));
  endtask

  // Second case of a run: caches cleared at rest, dispatch numbers run on
  task automatic next_case(input string name);
    ring_write(REG_CONTROL, 1);
    ring_expect(REG_CONTROL, 0);
    load_case(name);
    configure();
  endtask

  task automatic run_workload();
    longint start_cycle;
    int     visits_before;
    int     hits_before;
    int     slice_visits_before [4];
    int     slice_hits_before [4];
    int     fewest;
    int     lost;
    real    rate;
    box_latency_min = 3;
    box_latency_max = 10;
    l1_latency_min = 10;
    l1_latency_max = 30;
    hit_delay_min = 2;
    hit_delay_max = 8;
    configure();
    dispatch(0, ray_count());
    account_phase = 0;
    while (live != 4 * SLOTS) @(posedge clk);
    wait_cycles(1000);
    while (live != 4 * SLOTS) @(posedge clk);
    start_cycle = cycle;
    visits_before = visit_transfers;
    fewest = live;
    account_phase = 1;
    repeat (WINDOW) begin
      @(posedge clk);
      if (live < fewest) fewest = live;
    end
    account_phase = 2;
    if (dispatch_next >= dispatch_end)
      fail("the workload ran out of rays before the measurement window closed");
    rate = real'(visit_transfers - visits_before) / real'(WINDOW);
    $display("workload window: cycles %0d..%0d, %0d visits, fewest rays in flight %0d", start_cycle,
             cycle, visit_transfers - visits_before, fewest);

    // The window has no leaves yet, so hit updates are measured from its end until every ray is sent.
    // A visit takes two cycles of its slice. An update's read holds the pick for one issue slot, and
    // its write must not hold another, so each slice may lose at most three cycles for each update.
    start_cycle = cycle;
    visits_before = visit_transfers;
    hits_before = hit_transfers;
    slice_visits_before = slice_visits;
    slice_hits_before = slice_hits;
    fewest = live;
    while (dispatch_next < dispatch_end || ray_valid) begin
      @(posedge clk);
      if (live < fewest) fewest = live;
    end
    lost = 4 * int'(cycle - start_cycle) - 2 * (visit_transfers - visits_before);
    $display("workload with hit updates: cycles %0d..%0d, %0d visits, %0d hit updates, %0d %s %0d",
             start_cycle, cycle, visit_transfers - visits_before, hit_transfers - hits_before, lost,
             "issue cycles lost, fewest rays in flight", fewest);
    if (hit_transfers - hits_before < 100 || fewest < 4 * SLOTS - 8)
      fail("the second workload window had too few hit updates or too few rays in flight");
    for (int k = 0; k < 4; k++) begin
      int slice_lost;
      int slice_updates;
      slice_lost = int'(cycle - start_cycle) - 2 * (slice_visits[k] - slice_visits_before[k]);
      slice_updates = slice_hits[k] - slice_hits_before[k];
      $display("workload with hit updates: slice %0d, %0d hit updates, %0d issue cycles lost", k,
               slice_updates, slice_lost);
      if (slice_updates < 20)
        fail($sformatf("slice %0d had %0d hit updates after the window, too few to judge", k,
                       slice_updates));
      if (slice_lost > 3 * slice_updates)
        fail($sformatf("slice %0d lost %0d issue cycles to %0d hit updates, more than three each", k,
                       slice_lost, slice_updates));
    end
    wait_done("workload");
    account_phase = 4;
    @(posedge clk);
    check_counters();
    if (leaves_after_hit == 0 || hits_kept == 0)
      fail("no hand-off followed a hit, or no completion kept a hit over a later leaf without one");
    $display("FIGURE visits_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", last_completion_cycle - first_dispatch_cycle);
  endtask

  task automatic run_misses();
    l1_latency_min = 30;
    l1_latency_max = 90;
    l1_ready_pct = 80;
    configure();
    dispatch(0, ray_count());
    wait_done("misses");
    check_counters();
    $display("misses: %0d line reads for %0d visits, %0d same-set misses close together",
             u_l1.line_reads_epoch, visits_epoch, u_l1.same_set_pairs);
    if (u_l1.same_set_pairs == 0) fail("no two misses to one set came close together");

    // Every slice walks 27 distinct lines in step, so its miss table fills
    l1_latency_min = 400;
    l1_latency_max = 400;
    l1_ready_pct = 100;
    next_case("fanout");
    dispatch(0, int'(case_info[7]));
    wait_done("fanout");
    check_counters();
    for (int s = 0; s < 4; s++) begin
      $display("misses: slice %0d had up to %0d lines outstanding", s, u_l1.open_lines_max[s]);
      if (u_l1.open_lines_max[s] < 16)
        fail($sformatf("slice %0d had at most %0d lines outstanding, its miss table holds 16", s,
                       u_l1.open_lines_max[s]));
    end

    // Every node of case sets lies in set 0 or 4, so rays retry on full sets while
    // the rays woken by the fills wait to hit them. A pause after beat 1 can hold a
    // lookup in stage 2 with the data macros free, and most fills then land in its set.
    l1_latency_min = 20;
    l1_latency_max = 60;
    box_pause_pct = 40;
    box_pause_max = 60;
    next_case("sets");
    dispatch(0, ray_count());
    wait_done("sets");
    box_pause_pct = 0;
    check_counters();
  endtask

  task automatic run_deep();
    int loop_rays;
    loop_rays = int'(case_info[7]);
    l1_latency_min = 4;
    l1_latency_max = 60;
    l1_ready_pct = 85;
    configure();
    dispatch(0, loop_rays);
    wait_done("deep");
    $display("deep: %0d stack writes, %0d stack reads", u_l1.stack_writes, u_l1.stack_reads);
    if (u_l1.stack_writes == 0 || u_l1.stack_reads == 0)
      fail("deep stacks never reached memory");

    // A spilling push writes the row that the same turn read, so every head value must be met
    $display("deep: pushes that spill at head 0, 1 and 2: %0d %0d %0d", spill_pushes[0],
             spill_pushes[1], spill_pushes[2]);
    for (int h = 0; h < 3; h++)
      if (spill_pushes[h] == 0) fail($sformatf("no push spilled at head %0d", h));

    // Replays after a fill in slot 17. The slices are kept full of rays with 12 entries, whose
    // fills come from the pages, and a ray with 30 entries sits in slot 1 (the page lane of slot
    // 17). Its stack writes are acknowledged 400 cycles late, so its first fill from memory holds
    // the lane and results park behind the fills that wait there. Box results are answered in
    // bursts on a grid of 32 cycles, so that the injected turn is often busy when a fill lets a
    // parked result go. A replay that is lost leaves its ray hanging. Each of the two rounds
    // caught the mutant alone in about half of the trials.
    box_latency_min = 1;
    box_latency_max = 3;
    box_burst = 32;
    l1_hold_writes = 1 << 20;
    l1_hold_depth = -1;
    l1_hold_cycles = 400;
    for (int round = 0; round < 2; round++) begin
      int first_instance;
      int in_slot_17;
      first_instance = instances;
      u_l1.clear_log();
      send(32, 36);
      send(19 + round, 20 + round);
      send(36, 60);
      send(76, loop_rays);
      send(60, 76);
      wait_done("replays in slot 17");
      in_slot_17 = 0;
      for (int i = first_instance; i < instances; i++) if (inst[i].number % 64 == 17) in_slot_17++;
      $display("deep: replay round %0d, %0d rays in slot 17, %0d memory writes in slot %0d", round,
               in_slot_17, u_l1.log_number.size(), u_l1.log_number.size() > 0 ? u_l1.log_number[0] % 64 : -1);
      if (in_slot_17 < 4 || u_l1.log_number.size() == 0 || u_l1.log_number[0] % 64 != 1)
        fail("replays in slot 17: too few rays in slot 17, or the ray with memory entries not in slot 1");
    end
    box_burst = 0;
    l1_hold_writes = 0;

    // Loop latency of a lone ray whose nodes are cached, with pops that empty the local levels
    box_latency_min = 1;
    box_latency_max = 1;
    dispatch(loop_rays, loop_rays + 1);
    wait_done("first loop ray");
    loop_measure = 1;
    loop_latency_max = 0;
    dispatch(loop_rays + 1, loop_rays + 2);
    wait_done("second loop ray");
    loop_measure = 0;
    $display("deep: loop latency %0d cycles from box result to next request", loop_latency_max);
    if (loop_latency_max > 12 || loop_latency_max == 0)
      fail($sformatf("loop latency %0d cycles, the budget is 12", loop_latency_max));

    next_case("reuse");
    slot_reuse(1);
  endtask

  task automatic run_out_of_order();
    box_latency_min = 1;
    box_latency_max = 80;
    box_ready_pct = 60;
    box_stall_pct = 1;
    box_stall_max = 150;
    l1_latency_min = 1;
    l1_latency_max = 120;
    l1_ready_pct = 50;
    l1_stall_pct = 1;
    l1_stall_max = 200;
    leaf_ready_pct = 50;
    leaf_stall_pct = 1;
    leaf_stall_max = 150;
    hit_delay_min = 0;
    hit_delay_max = 60;
    stray_pct = 8;
    wrong_slice_pct = 50;
    burst_pct = 1;
    configure();

    // The first 64 of the case's 160 rays, to keep the whole bench well inside sign-off's time-out
    dispatch(0, 64);
    wait_done("out-of-order run");
    check_counters();
    check_wrong_slice(5);
    check_back_to_back(5);
  endtask

  // A main-clock access answered busy, then rst_n low for a while just after that answer has left
  // the node. The repeat must get error 2 however short the reset.
  task automatic reset_after_busy(input logic [1:0] kind, input logic [23:0] address,
                                  input logic [31:0] data, input real low_ns,
                                  input real repeat_ns);
    logic [31:0] header;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    bit          clean;
    header = ring_header(kind, address);
    ring_packet(header, data, answer_header, answer_data, clean);
    if (answer_header[31:30] != KIND_ERROR || answer_data != 32'd1)
      fail($sformatf("access %08h %08h answered %08h %08h before the reset, expected busy", header,
                     data, answer_header, answer_data));
    #(0.2);
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    #(repeat_ns);
    ring_packet(header, data, answer_header, answer_data, clean);
    if (answer_header[31:30] != KIND_ERROR || answer_data != 32'd2)
      fail($sformatf("repeat of %08h %08h after a main reset of %0.1f ns answered %08h %08h, %s",
                     header, data, low_ns, answer_header, answer_data, "expected error 2"));
    wait_main_awake();
  endtask

  // rst_n falls between the header and the data word of a ROOT write, so the access may start, and a
  // read of STACK_BASE right behind reaches the node at the third ring_clk edge after the fall, while
  // that access is still under way. The read must get error 2. The write is then repeated until it
  // is answered, and ROOT written back to 0.
  task automatic reset_under_access();
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic [31:0] write_header;
    logic [1:0]  kind;
    int          busy;
    write_header = ring_header(KIND_WRITE, REG_ROOT);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = write_header;
    @(posedge ring_clk);
    #(0.2);
    rst_n = 0;
    #(0.3);
    rst_n = 1;
    @(negedge ring_clk);
    ring_in_data = 32'h0000_1040;
    @(negedge ring_clk);
    ring_in_data = ring_header(KIND_READ, REG_STACK_BASE);
    @(negedge ring_clk);
    ring_in_data = random32();
    @(posedge ring_clk);
    answer_header = ring_out_data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    @(posedge ring_clk);
    answer_data = ring_out_data;
    if (answer_header[31:30] != KIND_ERROR || answer_data != 32'd2)
      fail($sformatf("STACK_BASE read behind a ROOT write met by a main reset answered %08h %08h, %s",
                     answer_header, answer_data, "expected error 2"));
    ring_access(KIND_WRITE, REG_ROOT, 32'h0000_1040, kind, answer_data, busy);
    wait_main_awake();
    ring_write(REG_ROOT, 0);
  endtask

  // A pulse of 300 ps, then back-to-back reads, of STATUS for the one whose data word reaches the
  // node at the third or fourth ring_clk edge after the fall, where it must see STATUS[0] set, and
  // of ROOT for the others. Six ring_clk cycles after the logic has left reset, STATUS[0] reads 0
  // and main-clock requests are served again.
  task automatic status_in_short_reset(input real offset_ns);
    realtime     fall_time;
    logic [23:0] order [4];
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic [31:0] value;
    bit          clean;
    int          taken_edge;
    int          status_checked;
    @(posedge ring_clk);
    #(offset_ns);
    fall_time = $realtime;
    rst_n = 0;
    #(0.3);
    rst_n = 1;
    status_checked = 0;
    @(negedge ring_clk);
    foreach (order[k]) order[k] = REG_ROOT;
    order[int'($ceil(($realtime + 1.5 * RING_PERIOD - fall_time) / RING_PERIOD)) >= 3 ? 0 : 1] = REG_STATUS;
    ring_in_valid = 1;
    ring_in_data = ring_header(KIND_READ, order[0]);
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      ring_in_data = random32();
      @(posedge ring_clk);
      answer_header = ring_out_data;
      taken_edge = int'($ceil(($realtime - fall_time) / RING_PERIOD));
      @(negedge ring_clk);
      if (k < 3) begin
        ring_in_data = ring_header(KIND_READ, order[k + 1]);
      end else begin
        ring_in_valid = 0;
        ring_in_data = random32();
      end
      @(posedge ring_clk);
      answer_data = ring_out_data;
      if (taken_edge < 3 || taken_edge > 4 || order[k] != REG_STATUS) continue;
      status_checked++;
      if (answer_header[31:30] != KIND_ANSWER || !answer_data[0])
        fail($sformatf("STATUS read at ring edge %0d after a pulse of rst_n answered %08h %08h",
                       taken_edge, answer_header, answer_data));
    end
    if (status_checked == 0) fail("no STATUS read reached the node in the reset window");
    while ($realtime < main_leave_time + 6 * RING_PERIOD) @(posedge ring_clk);
    ring_packet(ring_header(KIND_READ, REG_STATUS), 0, answer_header, answer_data, clean);
    if (answer_header[31:30] != KIND_ANSWER || answer_data[0])
      fail($sformatf("STATUS reads %08h six ring cycles after the main logic left reset", answer_data));
    ring_read(REG_STACK_BASE, value);
  endtask

  task automatic run_reset_main();
    logic [31:0] status;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    bit          clean;
    int          total;
    total = ray_count();
    configure();

    // A first pass and part of a second, with the caches cleared between them, so that more
    // than 256 rays have been taken when the reset comes
    dispatch(0, total);
    wait_done("first pass before the reset");
    ring_write(REG_CONTROL, 1);
    ring_expect(REG_CONTROL, 0);
    l1_latency_min = 10;
    l1_latency_max = 40;
    box_latency_min = 10;
    box_latency_max = 40;
    dispatch(0, total - 40);

    // Long reset with box tags and a node line outstanding
    while (u_requester.accepted <= 256 || u_box0.outstanding_count + u_box1.outstanding_count
           + u_box2.outstanding_count + u_box3.outstanding_count < 8 || u_l1.node_reads_open == 0)
    begin
      if (!ray_valid && dispatch_next >= dispatch_end) fail("traffic ended before the long reset");
      @(posedge clk);
    end
    $display("main reset at cycle %0d after %0d rays: %0d box tags and %0d L1 requests outstanding",
             cycle, u_requester.accepted, u_box0.outstanding_count + u_box1.outstanding_count
             + u_box2.outstanding_count + u_box3.outstanding_count, u_l1.outstanding);
    fork
      main_reset(200.0, 0.37);
      begin
        repeat (3) @(posedge ring_clk);
        ring_read(REG_STATUS, status);
        if (!status[0]) fail("STATUS does not show the main reset");
        ring_expect_error(KIND_READ, REG_ROOT, 0, 2);
      end
    join
    if (dispatch_count != 0 || live != 0) fail("scoreboard did not start a new epoch");
    if (u_requester.offered_in_reset == 0) fail("no ray was offered during the long reset");
    wait_main_awake();

    // The offered ray is taken from the first cycle after reset, with ROOT at 0
    ring_expect(REG_ROOT, 0);
    ring_expect(REG_STACK_BASE, 0);
    ring_expect(REG_CONTROL, 0);
    ring_expect_between(REG_RAYS_DONE);
    dispatch(dispatch_next, dispatch_next + 24);
    wait_done("rays after the long reset");
    u_requester.check_all_done("rays after the long reset");
    $display("requester: %0d rays dropped, the first ray after the reset taken in cycle %0d %s",
             u_requester.dropped_total, u_requester.first_accept_edge, "out of it");

    // Pulse shorter than a cycle in the cycle a ray is first offered
    dispatch(dispatch_next, dispatch_next + 8);
    while (ray_valid || u_box0.outstanding_count == 0 || u_l1.outstanding == 0) begin
      if (dispatch_next >= dispatch_end && !ray_valid && live == 0)
        fail("rays ended before the short reset");
      @(posedge clk);
    end
    dispatch(dispatch_next, dispatch_next + 1);
    $display("short main reset at cycle %0d with %0d rays in flight", cycle, live);
    main_reset(period_ns * 0.3, 0.2);
    wait_cycles(3);
    if (dispatch_count > 1) fail("rays taken across a short reset");
    wait_main_awake();
    ring_expect(REG_STACK_BASE, 0);
    dispatch(dispatch_next, total);
    wait_done("rays after the resets");
    u_requester.check_all_done("rays after the resets");
    check_counters();

    // Pulses of 0.2 ns, 0.2 ns after an edge at which slice 1 or 3 holds a box request that is not
    // taken, with rays in every slice and box readies high half the time. No ray is sent for 20
    // cycles after each, so that any box request offered then comes from before the reset.
    box_ready_pct = 50;
    for (int pulse = 0; pulse < 10; pulse++) begin
      int first;
      int waited;
      first = pulse * 8 % (total - 8);
      send(first, first + 8);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (waited < 300 && live > 0 && !(box_req_valid[1] && !box_req_ready[1])
                 && !(box_req_valid[3] && !box_req_ready[3]));
      #(0.2);
      rst_n = 0;
      #(0.2);
      rst_n = 1;
      wait_cycles(20);
    end
    box_ready_pct = 100;
    wait_main_awake();
    configure();
    dispatch(0, 8);
    wait_done("rays after the short pulses");
    u_requester.check_all_done("rays after the short pulses");

    // Access carried out in reset. rst_n falls 0.2 ns after the node starts a ROOT
    // write, well before the request has crossed the two clk flops of its synchronizer.
    fork
      ring_packet(ring_header(KIND_WRITE, REG_ROOT), 32'h0000_0440, answer_header, answer_data,
                  clean);
      begin
        repeat (2) @(negedge ring_clk);
        @(posedge ring_clk);
        #(0.2);
        rst_n = 0;
        #(80.0);
        rst_n = 1;
      end
    join
    if (answer_header[31:30] != KIND_ERROR || answer_data != 32'd1)
      fail($sformatf("ROOT write before the reset answered %08h %08h, expected busy", answer_header,
                     answer_data));
    wait_main_awake();

    // Its retry gets error 2 and drops the result, so the next write starts afresh
    ring_packet(ring_header(KIND_WRITE, REG_ROOT), 32'h0000_0440, answer_header, answer_data,
                clean);
    if (answer_header[31:30] != KIND_ERROR || answer_data != 32'd2)
      fail($sformatf("retry of the ROOT write met by the reset answered %08h %08h, expected error 2",
                     answer_header, answer_data));
    ring_expect(REG_ROOT, 0);
    ring_write(REG_ROOT, 32'h0000_0440);
    ring_expect(REG_ROOT, 32'h0000_0440);

    // Accesses met by a main reset after their busy answer: pulses of 300 ps with the repeat
    // 40 ns later, and 25 ns low with no packet meanwhile and the repeat 30 ns after the rise
    reset_after_busy(KIND_WRITE, REG_ROOT, 32'h0000_1040, 0.3, 40.0);
    ring_expect(REG_ROOT, 0);
    ring_write(REG_STACK_BASE, 32'h0000_1040);
    reset_after_busy(KIND_READ, REG_STACK_BASE, 0, 0.3, 40.0);
    ring_expect(REG_STACK_BASE, 0);
    reset_after_busy(KIND_WRITE, REG_ROOT, 32'h0000_1040, 25.0, 30.0);
    ring_expect(REG_ROOT, 0);

    // A request in the reset window while an access that started at the fall is under way
    reset_under_access();

    // STATUS[0] for pulses of 300 ps across the ring cycle, which meets clk at many phases
    for (int trial = 0; trial < 16; trial++) status_in_short_reset(0.3 + 0.6 * trial);
  endtask

  // A read of ID arriving with ring_rst_n falling shortly before the edge that ends the cycle in
  // which its header leaves the node. The next node must take the answer whole or the packet
  // unchanged, never an answer header with the request's own data word or a kind never sent.
  localparam real RESET_BEFORE_ANSWER [6] = '{0.1, 0.05, 0.2, 0.28, 0.4, 1.0};

  task automatic ring_reset_at_answer(input real before_ns);
    logic [31:0] request;
    logic [31:0] header;
    logic [31:0] data;
    bit          valid;
    request = ring_header(KIND_READ, REG_ID);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = request;
    @(negedge ring_clk);
    ring_in_data = 32'h0BAD_F00D;
    #(RING_PERIOD / 2.0 - before_ns);
    ring_rst_n = 0;
    @(posedge ring_clk);
    header = wire_data;
    valid = wire_valid;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = random32();
    @(posedge ring_clk);
    data = wire_data;
    valid &= wire_valid;
    repeat (2) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1;
    if (!valid || header[29:0] != request[29:0]
        || !(header[31:30] == KIND_ANSWER && data == RING_ID || header == request && data == 32'h0BAD_F00D))
      fail($sformatf("ID read met by ring_rst_n %0.2f ns before the edge reached the next node as %s",
                     before_ns, $sformatf("%08h %08h (valid %b)", header, data, valid)));
  endtask

  task automatic run_reset_ring();
    logic [1:0]  kind;
    logic [31:0] value;
    logic [31:0] header;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    bit          clean;
    int          busy;
    configure();
    ring_write(REG_SCRATCH, 32'hC0DE_0042);
    dispatch(0, ray_count());
    while (completions < 10) @(posedge clk);

    // Reset while an access is under way, with packets passing during it
    header = ring_header(KIND_READ, REG_ROOT);
    ring_packet(header, 0, answer_header, answer_data, clean);
    if (!(answer_header[31:30] == KIND_ERROR && answer_data == 1))
      fail("first ROOT read was not answered busy");
    fork
      ring_reset(6);
      begin
        ring_packet(ring_header(KIND_READ, REG_ID), 0, answer_header, answer_data, clean);
        ring_packet({KIND_WRITE, 6'd9, 24'h044}, 32'h1234_5678, answer_header, answer_data,
                    clean);
      end
    join

    // Access in the first cycle after the release
    ring_read(REG_ID, value);
    if (value != RING_ID) fail($sformatf("ID reads %08h after the ring reset", value));
    ring_expect(REG_SCRATCH, 0);
    ring_access(KIND_READ, REG_ROOT, 0, kind, value, busy);
    if (kind != KIND_ANSWER || value != root_value || busy == 0)
      fail($sformatf("ROOT after the ring reset: kind %0d value %08h busy %0d", kind, value, busy));
    ring_expect(REG_STACK_BASE, stack_base_value);

    // Reset with a held result
    ring_packet(ring_header(KIND_READ, REG_STACK_BASE), 0, answer_header, answer_data, clean);
    repeat (40) @(posedge ring_clk);
    ring_reset(3);
    ring_access(KIND_READ, REG_STACK_BASE, 0, kind, value, busy);
    if (kind != KIND_ANSWER || value != stack_base_value || busy == 0)
      fail("held result survived the ring reset");

    // Pulse shorter than a ring cycle
    @(posedge ring_clk);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 0;
    #(RING_PERIOD * 0.2);
    ring_rst_n = 1;
    ring_expect(REG_ID, RING_ID);
    ring_expect(REG_ROOT, root_value);

    // Falls just before the edge that ends the cycle in which an answered header leaves
    for (int k = 0; k < 6; k++) ring_reset_at_answer(RESET_BEFORE_ANSWER[k]);
    ring_expect(REG_ID, RING_ID);
    wait_done("rays across the ring resets");
    check_counters();
  endtask

  task automatic run_ring();
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic [31:0] other_root;
    bit          clean;
    logic [1:0]  kind;
    logic [31:0] value;
    int          busy;

    // Reset values and ring registers
    ring_expect(REG_ID, RING_ID);
    ring_expect(REG_SCRATCH, 0);
    ring_expect(REG_STATUS, 0);
    ring_expect(REG_ROOT, 0);
    ring_expect(REG_STACK_BASE, 0);
    ring_expect(REG_CONTROL, 0);
    ring_expect(REG_RAYS_DONE, 0);
    ring_expect(REG_VISITS, 0);
    ring_expect(REG_MISSES, 0);
    ring_write(REG_SCRATCH, 32'hA5A5_1234);
    ring_expect(REG_SCRATCH, 32'hA5A5_1234);

    // Errors
    ring_expect_error(KIND_READ, 24'h200, 0, 3);
    ring_expect_error(KIND_READ, 24'h118, 0, 3);
    ring_expect_error(KIND_WRITE, REG_ID, 32'h1, 3);
    ring_expect_error(KIND_WRITE, REG_STATUS, 32'h1, 3);
    ring_expect_error(KIND_WRITE, REG_RAYS_DONE, 32'h55, 3);
    ring_expect_error(KIND_WRITE, REG_VISITS, 32'h55, 3);
    ring_expect_error(KIND_READ, 24'h00C, 0, 3);
    ring_expect_error(KIND_READ, 24'h005, 0, 3);
    ring_expect_error(KIND_READ, 24'h101, 0, 3);
    ring_expect_error(KIND_READ, 24'h11C, 0, 3);
    ring_expect_error(KIND_READ, 24'h800100, 0, 3);

    // Writes that must not start an invalidate, which would show as ray_ready low
    invalidate_shown = 0;
    invalidate_watch = 1;
    ring_expect_error(KIND_WRITE, REG_CONTROL, 32'h2, 3);
    ring_expect_error(KIND_WRITE, REG_CONTROL, 32'h8000_0001, 3);
    ring_expect_error(KIND_WRITE, REG_MISSES, 32'h1, 3);
    ring_write(REG_CONTROL, 0);
    ring_expect(REG_CONTROL, 0);
    invalidate_watch = 0;
    if (invalidate_shown) fail("a rejected or zero CONTROL write started an invalidate");
    ring_expect(REG_RAYS_DONE, 0);
    ring_expect(REG_MISSES, 0);
    ring_expect(REG_ID, RING_ID);

    // Busy: a second request waits, a different request drops the held result
    ring_packet(ring_header(KIND_READ, REG_ROOT), 0, answer_header, answer_data, clean);
    if (answer_header[31:30] != KIND_ERROR || answer_data != 1) fail("ROOT read not busy");
    ring_packet(ring_header(KIND_READ, REG_STACK_BASE), 0, answer_header, answer_data, clean);
    if (answer_header[31:30] != KIND_ERROR || answer_data != 1)
      fail("second main request not busy while an access is under way");
    repeat (40) @(posedge ring_clk);
    ring_access(KIND_READ, REG_STACK_BASE, 0, kind, value, busy);
    if (kind != KIND_ANSWER || value != 0 || busy == 0)
      fail($sformatf("STACK_BASE after a held ROOT result: kind %0d value %08h busy %0d", kind,
                     value, busy));
    ring_access(KIND_READ, REG_ROOT, 0, kind, value, busy);
    if (busy == 0) fail("dropped ROOT result answered without a new access");

    // Same header, other data: a new write
    other_root = 32'h0BAD_0100;
    ring_packet(ring_header(KIND_WRITE, REG_ROOT), other_root, answer_header, answer_data, clean);
    repeat (40) @(posedge ring_clk);
    ring_write(REG_ROOT, 32'h0000_0000);
    ring_expect(REG_ROOT, 0);

    // Packets for other nodes, and answers, pass unchanged
    ring_packet({KIND_READ, 6'd7, REG_ROOT}, 32'h1111_2222, answer_header, answer_data, clean);
    ring_packet({KIND_ANSWER, 6'd5, REG_ROOT}, 32'h3333_4444, answer_header, answer_data, clean);
    ring_packet({KIND_ERROR, 6'd5, REG_ID}, 32'h0000_0001, answer_header, answer_data, clean);
    ring_packet({KIND_WRITE, 6'd4, REG_SCRATCH}, 32'h5555_6666, answer_header, answer_data, clean);
    ring_expect(REG_SCRATCH, 32'hA5A5_1234);

    // Counters while rays run, then at rest
    configure();
    dispatch(0, ray_count());
    while (completions_epoch < 5) @(posedge clk);
    ring_expect_between(REG_RAYS_DONE);
    ring_expect_between(REG_VISITS);
    ring_read(REG_STATUS, value);
    if (value[0]) fail("STATUS shows the main reset");
    wait_done("ring run");
    check_counters();
    ring_expect(REG_STATUS, 0);
  endtask

  task automatic run_rebuild();
    logic [31:0] control;
    int          split;
    int          polls;
    split = int'(case_info[6]);
    l1_latency_min = 5;
    l1_latency_max = 40;
    configure();
    dispatch(0, split);
    while (dispatch_next != split || completions_epoch < 4) @(posedge clk);
    if (live == 0) fail("frame 1 ended before the invalidate");

    // Invalidate with rays in flight; frame 2 is offered at once
    invalidate_pending = 1;
    ring_write(REG_CONTROL, 1);
    invalidate_strict = live > 0;
    dispatch(split, ray_count());
    while (live > 0) @(posedge clk);
    invalidate_strict = 0;
    frame = 1;
    polls = 0;
    do begin
      ring_read(REG_CONTROL, control);
      polls++;
      if (polls > 50) fail("invalidate never done");
    end while (control[0]);
    invalidate_pending = 0;
    wait_done("frame 2");
    check_counters();

    // Invalidate at rest
    ring_write(REG_CONTROL, 1);
    ring_expect(REG_CONTROL, 0);

    // One lone ray offered 11 to 20 cycles after the write's first header, from
    // each of the four phases of ring_clk against clk, so that some trial has
    // the ray taken in the very cycle that the CONTROL write lands
    next_case("fanout");
    for (int trial = 0; trial < ray_count() - int'(case_info[7]); trial++) begin
      int ray;
      int delay;
      ray = int'(case_info[7]) + trial;
      delay = 11 + trial / 4;
      invalidate_shown = 0;
      invalidate_watch = 1;
      do @(posedge ring_clk); while (ring_edges % 4 != trial % 4);
      fork
        ring_write(REG_CONTROL, 1);
        begin
          @(posedge ring_in_valid);
          repeat (delay) @(posedge clk);
          dispatch(ray, ray + 1);
        end
      join
      wait_done("invalidate trial");
      ring_expect(REG_CONTROL, 0);
      invalidate_watch = 0;
      if (!invalidate_shown)
        fail($sformatf("CONTROL write of trial %0d done without ray_ready low for it", trial));
    end
    check_counters();
  endtask

  task automatic run_random();
    box_latency_min = random_range(1, 4);
    box_latency_max = box_latency_min + random_range(0, 40);
    box_ready_pct = random_range(40, 100);
    box_stall_pct = random_range(0, 1);
    box_stall_max = random_range(1, 60);
    l1_latency_min = random_range(1, 20);
    l1_latency_max = l1_latency_min + random_range(0, 80);
    l1_ready_pct = random_range(40, 100);
    l1_stall_pct = random_range(0, 1);
    l1_stall_max = random_range(1, 60);
    leaf_ready_pct = random_range(40, 100);
    hit_delay_min = random_range(0, 5);
    hit_delay_max = hit_delay_min + random_range(0, 30);
    stray_pct = random_range(0, 3);
    configure();
    dispatch(0, ray_count());
    wait_done("random run");
    check_counters();
  endtask

  // Entries that a ray spills past the local levels and the page entries
  function automatic int memory_entries(int ray);
    return int'(expected(ray).max_depth) > 12 ? int'(expected(ray).max_depth) - 12 : 0;
  endfunction

  // Stack protocol cases: one ray at a time unless stated, so that a slot's next ray follows its last
  task automatic lone_ray(input int ray, output int number);
    dispatch(ray, ray + 1);
    wait_done($sformatf("stack ray %0d", ray));
    number = inst[instances - 1].number;
  endtask

  task automatic same_slot(input int ray, input int first_number, input string what);
    int number;
    lone_ray(ray, number);
    if (number != first_number)
      fail($sformatf("%s: ray %0d took ray number 0x%02h, not 0x%02h of the ray before", what, ray,
                     number, first_number));
  endtask

  task automatic run_stack();
    int     start [9];
    int     number;
    int     reads_before;
    int     memory_fills_before;
    int     writes_before;
    int     blocked_before;
    int     page_rays [$];
    longint phase_start;
    start[0] = 0;
    for (int g = 1; g < 8; g++) start[g] = int'(case_info[7 + g]);
    start[8] = ray_count();
    for (int ray = start[7]; ray < start[8] && page_rays.size() < 3; ray++)
      if (memory_entries(ray) == 0) page_rays.push_back(ray);
    box_latency_min = 1;
    box_latency_max = 3;
    l1_latency_min = 2;
    l1_latency_max = 6;
    hit_delay_min = 1;
    hit_delay_max = 3;
    configure();

    // Read after write: the only memory write is held, and the fill from it must wait
    for (int ray = start[0]; ray < start[1]; ray++) begin
      l1_hold_writes = 1;
      l1_hold_depth = 0;
      l1_hold_cycles = 300;
      reads_before = u_l1.stack_reads;
      phase_start = cycle;
      lone_ray(ray, number);
      if (u_l1.stack_reads == reads_before || l1_hold_writes != 0 || cycle - phase_start < 300)
        fail($sformatf("stack read after write: ray %0d did not fill behind its held write", ray));
    end
    l1_hold_writes = 0;

    // Terminated while a fill from memory is delayed, then the slot's next ray
    l1_read_delay = 200;
    for (int ray = start[1]; ray < start[2]; ray++) begin
      memory_fills_before = u_l1.stack_reads;
      lone_ray(ray, number);
      if (u_l1.stack_reads == memory_fills_before)
        fail($sformatf("terminated ray %0d had no fill from memory", ray));
      l1_read_delay = 0;
      same_slot(start[2] + (ray - start[1]) % (start[3] - start[2]), number,
                "ray after a termination");
      l1_read_delay = 200;
    end
    l1_read_delay = 0;

    // Overflow, then the slot's next ray spills to memory at once and fills from it, at two L1
    // latencies. The 64 memory writes of the overflowed ray are held, so that the next ray's
    // fills from memory meet them unacknowledged.
    for (int ray = start[3]; ray < start[4]; ray++) begin
      int     next_ray;
      int     held_before;
      longint last_write;
      next_ray = start[4] + ray - start[3];
      l1_latency_min = ray == start[3] ? 1 : 20;
      l1_latency_max = ray == start[3] ? 2 : 60;
      u_l1.clear_log();
      held_before = u_l1.held_writes;
      l1_hold_writes = 64;
      l1_hold_depth = -1;
      l1_hold_cycles = 3000;
      lone_ray(ray, number);
      l1_hold_writes = 0;
      if (u_l1.held_writes - held_before != 64)
        fail($sformatf("%0d writes of the overflowed ray held, not 64",
                       u_l1.held_writes - held_before));
      same_slot(next_ray, number, "ray after an overflow");
      void'(u_l1.check_ray_writes(number, memory_entries(ray), "overflowed ray"));
      last_write = u_l1.check_ray_writes(number, memory_entries(next_ray), "ray after an overflow");
      if (u_l1.log_number.size() != 0)
        fail($sformatf("%0d stack writes beyond those of the overflowed ray and the next",
                       u_l1.log_number.size()));
      if (u_l1.log_read_cycle.size() == 0)
        fail("the ray after an overflow never filled from memory");
      $display("stack: ray number 0x%02h after an overflow: deepest write in cycle %0d, %s, %s",
               number, last_write,
               $sformatf("held writes acknowledged until cycle %0d", u_l1.last_held_ack),
               $sformatf("first stack read in cycle %0d", u_l1.log_read_cycle[0]));
      if (last_write > u_l1.last_held_ack)
        fail("the overflowed ray's held writes were all acknowledged before the next ray's deepest");
    end
    l1_latency_min = 2;
    l1_latency_max = 6;

    // Late write: the ended ray's deepest write is held while the next ray writes the same entry
    writes_before = u_l1.writes_out_of_order;
    l1_hold_writes = 1;
    l1_hold_depth = 17;
    l1_hold_cycles = 3000;
    lone_ray(start[5], number);
    same_slot(start[5] + 1, number, "ray after a held write");
    $display("stack: %0d writes acknowledged ahead of an older write to the same beat",
             u_l1.writes_out_of_order - writes_before);
    if (u_l1.writes_out_of_order == writes_before)
      fail("no write was acknowledged ahead of an older write to the same beat");
    l1_hold_writes = 0;
    l1_hold_depth = -1;

    // Write tags wrap while the first write is held
    blocked_before = u_l1.sequence_blocked;
    l1_hold_writes = 1;
    l1_hold_cycles = 2500;
    dispatch(start[6], start[7]);
    wait_done("tag wrap");
    l1_hold_writes = 0;
    $display("stack: the next write sequence number was busy for %0d cycles",
             u_l1.sequence_blocked - blocked_before);
    if (u_l1.sequence_blocked == blocked_before)
      fail("the write sequence numbers never wrapped onto a held write");

    // Busy mix with every write held, so page traffic stalls behind fills from memory
    l1_hold_writes = 1 << 20;
    l1_hold_cycles = 400;
    dispatch(start[7], start[8]);
    wait_done("busy mix");
    l1_hold_writes = 0;

    // Clear behind a stalled spill, once in each slice. An overflowing ray runs beside a ray of 13
    // entries in another slice, which shares its page lane (slot 0). The L1 holds the
    // acknowledgement of the short ray's one memory write, and its box results wait from that write
    // until the overflowing ray writes memory depth 62, so that its fill from memory then holds the
    // lane's write-back stage. The overflowing ray's box results wait 300 cycles from that write, so
    // its last spill waits in the lane's first stage when the ray ends, and the slot's next ray must
    // still start from depth 0. The overflowing ray must end within 200 cycles after the held write
    // is acknowledged, which shows that it waited for that spill. Rays of 12 entries, which never
    // reach memory, are sent first to put the two rays of the slot into the slice under test.
    for (int slice = 0; slice < 4; slice++) begin
      int overflow_number;
      int overflow_depths [$];
      int next_depths [$];
      int held_before;
      int last_depth;
      int completions_before;
      longint overflow_end;
      bit other_seen;
      longint last_cycle;
      u_l1.clear_log();
      for (int k = 0; k < slice; k++) send(page_rays[k], page_rays[k] + 1);
      send(start[3], start[3] + 1);
      while (u_l1.log_depth.size() == 0 || u_l1.log_depth[$] < 30) @(posedge clk);
      overflow_number = u_l1.log_number[$];
      held_before = u_l1.held_writes;
      l1_hold_writes = 1;
      l1_hold_depth = 0;
      l1_hold_cycles = 1500;
      dispatch(start[0], start[0] + 1);
      do begin
        @(posedge clk);
        other_seen = 0;
        foreach (u_l1.log_number[k]) begin
          if (u_l1.log_number[k] != overflow_number) begin
            other_seen = 1;
            box_hold_port = u_l1.log_number[k] / 64;
          end
        end
      end while (!other_seen);
      box_hold_until = cycle + 100000;
      while (u_l1.log_number[$] != overflow_number || u_l1.log_depth[$] < 62) @(posedge clk);
      box_hold_port = overflow_number / 64;
      box_hold_until = cycle + 300;
      completions_before = completions;
      while (completions == completions_before) @(posedge clk);
      overflow_end = cycle;
      wait_done("stalled spill");
      l1_hold_writes = 0;
      l1_hold_depth = -1;
      box_hold_port = -1;
      if (overflow_number / 64 != slice || u_l1.held_writes != held_before + 1)
        fail($sformatf("stalled spill: the overflowing ray went to slice %0d, not %0d, or no write was held",
                       overflow_number / 64, slice));
      last_depth = u_l1.log_depth[$];
      last_cycle = u_l1.log_cycle[$];
      for (int k = 0; k < slice; k++) send(page_rays[k], page_rays[k] + 1);
      same_slot(start[0] + 1, overflow_number, "ray after a stalled spill");
      u_l1.take_number_writes(overflow_number, overflow_depths);
      for (int k = 0; k < overflow_depths.size(); k++) begin
        if (k < memory_entries(start[3]) && overflow_depths[k] == k) continue;
        if (k >= memory_entries(start[3]) && overflow_depths[k] == k - memory_entries(start[3])) begin
          next_depths.push_back(overflow_depths[k]);
          continue;
        end
        fail($sformatf("stalled spill: write %0d of ray number 0x%02h at memory depth %0d, %s", k,
                       overflow_number, overflow_depths[k], "out of order for both rays of the slot"));
      end
      if (overflow_depths.size() != memory_entries(start[3]) + memory_entries(start[0] + 1))
        fail($sformatf("stalled spill: %0d memory writes of ray number 0x%02h, %s %0d and %0d",
                       overflow_depths.size(), overflow_number, "the two rays of the slot want",
                       memory_entries(start[3]), memory_entries(start[0] + 1)));
      if (last_depth != memory_entries(start[3]) - 1 || last_cycle < u_l1.last_held_ack
          || overflow_end < u_l1.last_held_ack || overflow_end > u_l1.last_held_ack + 200)
        fail($sformatf("stalled spill: the overflowing ray ended in cycle %0d, %s %0d", overflow_end,
                       "not just after its last spill waited for the write held until", u_l1.last_held_ack));
      $display("stack: stalled spill, ray number 0x%02h wrote memory depths 0 to %0d, then 0 to %0d",
               overflow_number, memory_entries(start[3]) - 1, next_depths.size() - 1);
    end

    next_case("reuse");
    slot_reuse(0);

    $display("stack: %0d stack reads in all", u_l1.stack_reads);
    $display("stack: pushes that spill at head 0, 1 and 2: %0d %0d %0d", spill_pushes[0],
             spill_pushes[1], spill_pushes[2]);
    check_counters();
  endtask

  // A slot's next ray behind its old ray's completion, which waits in the top (case reuse). Ray B
  // takes slot 0 of slice 0 and spills nine entries, and the L1 holds the acknowledgement of its
  // one memory write, so that its fill from memory holds page lane 0. Ray A, in slot 0 of slice 1,
  // spills into that lane and ends, terminated with five entries or by overflow with 76, so its
  // completion waits in the top behind its last spill. Seven parked rays leave slice 1 with the
  // most free slots, and ray E follows 30 cycles after A's end. The acknowledgement is let go
  // once E has pushed five entries. For the overflow, B's results wait until A holds 75 entries,
  // and A's until B's fill waits.
  task automatic slot_reuse(input bit overflow);
    int first;
    int b;
    int a;
    int e;
    int held_before;
    first = instances;
    b = first;
    a = first + 1;
    e = first + 9;
    // Results come one cycle after the request, or three for the overflow, so that A's can be
    // held at the request that would push its 76th entry
    box_latency_min = overflow ? 3 : 1;
    box_latency_max = box_latency_min;
    hit_delay_min = 1;
    hit_delay_max = 3;
    l1_latency_min = 2;
    l1_latency_max = 6;
    l1_ready_pct = 100;
    held_before = u_l1.held_writes;
    l1_hold_writes = 1;
    l1_hold_number = 0;
    l1_hold_depth = 0;
    l1_hold_cycles = 1 << 24;
    for (int i = first + 2; i < first + 9; i++) update_hold[i] = 1;

    // B, then A and the parked rays
    box_hold_ports[0] = overflow;
    send(0, 1);
    if (overflow) begin
      send(3, 4);
      send(4, 11);
      while (stack_entries[a].size() < 76) @(posedge clk);
      box_hold_ports[1] = 1;
      box_hold_ports[0] = 0;
    end
    while (inst[b].leaves < 3) @(posedge clk);
    wait_cycles(20);
    if (overflow) begin
      box_hold_ports[1] = 0;
      while (inst[a].visits < int'(expected(inst[a].ray).visits)) @(posedge clk);
    end else begin
      send(1, 2);
      send(4, 11);
      while (inst[a].leaves < 2 || inst[a].parked) @(posedge clk);
    end

    // E, and the held write let go after its fifth push
    wait_cycles(30);
    send(2, 3);
    while (stack_entries[e].size() < 6) @(posedge clk);
    l1_release_held = 1;
    l1_hold_writes = 0;
    l1_hold_number = -1;
    l1_hold_depth = -1;
    while (inst[a].live || inst[b].live || inst[e].live) @(posedge clk);
    for (int i = first + 2; i < first + 9; i++) update_hold[i] = 0;
    wait_done("slot reuse");
    check_memory_writes("slot reuse");
    $display("slot reuse, A %s: B 0x%02h, A 0x%02h completed in cycle %0d, %s 0x%02h in cycle %0d",
             overflow ? "overflowed" : "terminated", inst[b].number, inst[a].number,
             inst[a].completion_cycle, "E first visited as", inst[e].number,
             inst[e].first_visit_cycle);
    if (inst[b].number != 8'h00 || inst[a].number != 8'h40 || inst[e].slice != 1
        || u_l1.held_writes != held_before + 1)
      fail("slot reuse: B, A or E not in its slot, or B's memory write not held");
    if (inst[a].completion_cycle < inst[e].first_visit_cycle)
      fail("slot reuse: A's completion left the top before E was sent, so nothing held it");
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_ident));
    ring_trace = $test$plusargs("ring_trace");
    seed_random(seed);
    new_epoch();
    case (test)
      "workload": load_case("workload");
      "misses": load_case("misses");
      "deep": load_case("deep");
      "rebuild": load_case("rebuild");
      "stack": load_case("stack");
      "random": load_case($sformatf("random_%0d", seed));
      default: load_case("mixed");
    endcase
    $display("test %s, seed %0d, clk period %0.6f ns", test, seed, period_ns);
    power_up();
    case (test)
      "workload": run_workload();
      "misses": run_misses();
      "deep": run_deep();
      "ooo": run_out_of_order();
      "reset_main": run_reset_main();
      "reset_ring": run_reset_ring();
      "ring": run_ring();
      "rebuild": run_rebuild();
      "random": run_random();
      "stack": run_stack();
      default: fail({"unknown test ", test});
    endcase
    u_requester.check_all_done(test);
    wait_l1_idle();
    check_memory_writes(test);
    $display("%0d memory stack writes matched to their rays' pushes", memory_writes_checked);
    $display("%0d rays completed, %0d visits, %0d cycles", completions, visits_epoch, cycle);
    $display("hits: %0d hand-offs after a hit carried its distance, %0d completions kept a hit %s",
             leaves_after_hit, hits_kept, "over a later leaf without one");
    $display("requester: %0d rays sent, %0d dropped by resets", u_requester.accepted,
             u_requester.dropped_total);
    if (failed) fail("an earlier check failed");
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(1.5ms);
    fail("watchdog: the run did not finish");
  end

endmodule
