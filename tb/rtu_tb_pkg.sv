// Testbench package: test models, case data and scoreboard of the top-level bench
`timescale 1ns / 1ps
package rtu_tb_pkg;

  // Case limits
  localparam int MAX_NODES = 1024;
  localparam int MAX_RAYS = 512;
  localparam int MAX_LEAVES = 8192;
  localparam int MAX_INSTANCES = 4096;
  localparam int MAX_STACK = 76;
  localparam int SLOTS = rtu_pkg::RAYS;
  localparam int PAGE_ENTRIES = 8;

  typedef struct packed {
    logic [31:0] leaf_first;
    logic [15:0] leaf_count;
    logic [7:0]  status;
    logic [7:0]  depth;
    logic [31:0] t_hit;
    logic [31:0] hit_primitive;
    logic [31:0] visits;
    logic [31:0] visit_hash;
    logic [7:0]  max_depth;
    logic [55:0] unused;
  } expect_t;

  typedef struct packed {
    logic [7:0]  depth;
    logic [31:0] t_min;
    logic [31:0] t_hit;
    logic [31:0] address;
  } leaf_t;

  typedef struct packed {
    logic        hit;
    logic        terminate;
    logic [31:0] distance;
    logic [31:0] hit_primitive;
  } triangle_t;

  typedef struct {
    int          ray;
    bit          live;
    bit          parked;
    int          leaves;
    int          visits;
    logic [31:0] visit_hash;
    logic [31:0] t_hit;
    logic [31:0] hit_primitive;
    int          hits;
    bit          miss_after_hit;
    logic [15:0] dispatch;
    int          slice;
    int          number;
    int          expect_slice;
    longint      dispatch_cycle;
    longint      open_update;
    longint      first_visit_cycle;
    longint      completion_cycle;
  } instance_t;

  // Case data
  string       case_name;
  logic [31:0] case_info [16];
  logic [543:0] node_file [MAX_NODES];
  logic [255:0] ray_file [MAX_RAYS];
  logic [255:0] expect_file [MAX_RAYS];
  logic [103:0] leaf_file [MAX_LEAVES];
  int          node_at [logic [32:0]];
  int          frame;

  // Scoreboard
  instance_t   inst [MAX_INSTANCES];
  int          instances;
  int          by_dispatch [65536];
  int          by_ident [65536];
  int          by_number [256];
  int          live;
  int          dispatch_count;
  int          completions;
  int          completions_epoch;
  int          visits_epoch;
  int          leaves_epoch;
  int          slice_free [4];
  bit          slice_rule_exact;
  longint      cycle;
  bit          failed;
  int          trace_ident = -1;
  longint      answer_cycle [65536];
  bit          loop_measure;
  int          loop_latency_max;

  // Hit updates against the hand-offs
  int          leaves_after_hit;
  int          hits_kept;

  // Stack levels of every ray as the slice keeps them
  int          stack_entries [MAX_INSTANCES][$];
  int          stack_local [MAX_INSTANCES];
  int          stack_head [MAX_INSTANCES];
  int          spill_pushes [3];

  // Memory stack writes against the pushes of their own ray. A ray number's writes come in the
  // order of its holders, and writes seen before their ray's number is known wait for it.
  int          memory_expect [MAX_INSTANCES][$];
  int          number_holders [256][$];
  int          number_early [256][$];
  longint      number_free_cycle [256];
  int          memory_writes_checked;

  // Knobs
  int box_latency_min = 2;
  int box_latency_max = 8;
  int box_ready_pct = 100;
  int box_stall_pct = 0;
  int box_stall_max = 0;
  int box_pause_pct = 0;
  int box_pause_max = 0;
  int box_burst = 0;
  int box_hold_port = -1;
  longint box_hold_until = 0;
  bit [3:0] box_hold_ports = '0;
  int l1_latency_min = 8;
  int l1_latency_max = 24;
  int l1_ready_pct = 100;
  int l1_stall_pct = 0;
  int l1_stall_max = 0;
  int l1_hold_writes = 0;
  int l1_hold_depth = -1;
  int l1_hold_cycles = 0;
  int l1_hold_number = -1;
  bit l1_release_held = 0;
  int l1_read_delay = 0;
  int leaf_ready_pct = 100;
  int leaf_stall_pct = 0;
  int leaf_stall_max = 0;
  int hit_delay_min = 1;
  int hit_delay_max = 6;
  int stray_pct = 0;

  // Random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = {32'h9E37_79B9, seed} ^ 64'h0123_4567_89AB_CDEF;
    if (random_state == 0) random_state = 1;
    repeat (8) void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Failure
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    failed = 1;
    $fatal(1, "BENCH FAIL %s", reason);
  endfunction

  // Test models
  function automatic logic [31:0] rotl(logic [31:0] x, int r);
    return (x << r) | (x >> (32 - r));
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] next_visit_hash(logic [31:0] hash, logic [31:0] address);
    return (hash * 32'h0100_0193) ^ address;
  endfunction

  // Box tester: mode, key high byte and selector from the bounds bits
  function automatic logic [140:0] box_answer(logic [511:0] node, logic [255:0] ray);
    logic [140:0] answer;
    logic [31:0]  fold;
    logic [59:0]  bounds;
    logic [31:0]  folded_bounds;
    logic [15:0]  key;
    logic         hit;
    logic [31:0]  origin_y;
    logic [31:0]  t_hit;
    origin_y = ray[63:32];
    t_hit = ray[255:224];
    fold = ray[31:0] ^ rotl(ray[63:32], 5) ^ rotl(ray[95:64], 11) ^ rotl(ray[127:96], 17)
         ^ rotl(ray[159:128], 23) ^ rotl(ray[191:160], 29) ^ rotl(ray[223:192], 3)
         ^ rotl(t_hit, 13);
    answer = '0;
    for (int i = 0; i < 8; i++) begin
      bounds = node[32 + 60 * i +: 60];
      folded_bounds = bounds[31:0] ^ bounds[59:28];
      key[15:8] = bounds[14:7];
      key[7:0] = mix32(fold ^ folded_bounds ^ (32'(i) * 32'h9E37_79B9))[7:0];
      case (bounds[1:0])
        2'd0: hit = 1'b0;
        2'd1: hit = 1'b1;
        2'd2: hit = key < t_hit[23:8];
        default: hit = origin_y[bounds[6:2]];
      endcase
      answer[17 * i +: 16] = key;
      answer[17 * i + 16] = hit;
    end
    return answer;
  endfunction

  // Triangle side: hits are always nearer than the t_hit sent
  function automatic triangle_t triangle_answer(logic [31:0] address, logic [31:0] t_hit,
                                                logic [31:0] t_min);
    triangle_t   answer;
    logic [31:0] y;
    y = mix32(address ^ rotl(t_hit, 7) ^ rotl(t_min, 19) ^ 32'h5BD1_E995);
    answer.hit = y[1:0] != 2'b00;
    answer.distance = t_hit - 32'd1 - {16'd0, y[19:8], 4'd0};
    answer.hit_primitive = mix32(y ^ address);
    answer.terminate = answer.hit && t_min[0];
    return answer;
  endfunction

  // Case loading
  function automatic void load_case(string name);
    string prefix;
    int    nodes;
    prefix = {"tests/cases/", name};
    case_name = name;
    foreach (case_info[i]) case_info[i] = 'x;
    $readmemh({prefix, ".info"}, case_info);
    if ($isunknown(case_info[6])) fail({"cannot read case ", name});
    $readmemh({prefix, ".nodes"}, node_file);
    $readmemh({prefix, ".rays"}, ray_file);
    $readmemh({prefix, ".exp"}, expect_file);
    $readmemh({prefix, ".leaves"}, leaf_file);
    nodes = int'(case_info[2]) + int'(case_info[3]);
    node_at.delete();
    for (int n = 0; n < nodes; n++) begin
      logic frame_bit;
      frame_bit = n >= int'(case_info[2]);
      node_at[{frame_bit, node_file[n][543:512]}] = n;
    end
    frame = 0;
    $display("case %s: %0d rays, %0d nodes, root 0x%08h", name, case_info[4], nodes,
             case_info[0]);
  endfunction

  function automatic int ray_count();
    return int'(case_info[4]);
  endfunction

  function automatic expect_t expected(int ray);
    return expect_t'(expect_file[ray]);
  endfunction

  // Scoreboard
  function automatic void new_epoch();
    for (int i = 0; i < instances; i++) inst[i].live = 0;
    foreach (by_dispatch[i]) by_dispatch[i] = -1;
    foreach (by_ident[i]) by_ident[i] = -1;
    foreach (answer_cycle[i]) answer_cycle[i] = 0;
    foreach (by_number[i]) by_number[i] = -1;
    foreach (number_holders[i]) number_holders[i].delete();
    foreach (number_early[i]) number_early[i].delete();
    foreach (number_free_cycle[i]) number_free_cycle[i] = -1;
    live = 0;
    dispatch_count = 0;
    completions_epoch = 0;
    visits_epoch = 0;
    leaves_epoch = 0;
    foreach (slice_free[s]) slice_free[s] = SLOTS;
    slice_rule_exact = 1;
  endfunction

  function automatic void ray_taken(int ray);
    int          index;
    int          best;
    logic [15:0] ident;
    if (instances >= MAX_INSTANCES) fail("too many dispatches for the testbench");
    if (live >= 4 * SLOTS) fail($sformatf("ray %0d taken while all %0d slots are held", ray, live));
    ident = ray_file[ray][15:0];
    if (by_ident[ident] >= 0) fail($sformatf("ray %0d dispatched twice", ray));
    index = instances++;
    inst[index].ray = ray;
    inst[index].live = 1;
    inst[index].parked = 0;
    inst[index].leaves = 0;
    inst[index].visits = 0;
    inst[index].visit_hash = 0;
    inst[index].t_hit = ray_file[ray][255:224];
    inst[index].hit_primitive = '0;
    inst[index].hits = 0;
    inst[index].miss_after_hit = 0;
    stack_entries[index].delete();
    stack_local[index] = 0;
    stack_head[index] = 0;
    memory_expect[index].delete();
    inst[index].first_visit_cycle = -1;
    inst[index].completion_cycle = -1;
    inst[index].dispatch = 16'(dispatch_count);
    inst[index].slice = -1;
    inst[index].number = -1;
    inst[index].dispatch_cycle = cycle;
    inst[index].open_update = -1;
    inst[index].expect_slice = -1;
    if (slice_rule_exact) begin
      best = 0;
      for (int s = 1; s < 4; s++) if (slice_free[s] > slice_free[best]) best = s;
      inst[index].expect_slice = best;
      slice_free[best]--;
    end
    by_dispatch[dispatch_count % 65536] = index;
    by_ident[ident] = index;
    dispatch_count++;
    live++;
  endfunction

  function automatic void learn_slice(int index, int slice, string where);
    if (inst[index].slice < 0) begin
      inst[index].slice = slice;
      if (inst[index].expect_slice >= 0 && inst[index].expect_slice != slice)
        fail($sformatf("dispatch %0d went to slice %0d, expected slice %0d (most free slots)",
                       inst[index].dispatch, slice, inst[index].expect_slice));
    end else if (inst[index].slice != slice) begin
      fail($sformatf("dispatch %0d seen on slice %0d at %s, earlier on slice %0d",
                     inst[index].dispatch, slice, where, inst[index].slice));
    end
  endfunction

  // A memory write of a ray number goes to its oldest holder that still has writes to make. The
  // depth must be the one that the holder's own pushes give.
  function automatic bit memory_write_match(int number, int depth);
    int holder;
    while (number_holders[number].size() > 0
           && memory_expect[number_holders[number][0]].size() == 0
           && !inst[number_holders[number][0]].live)
      void'(number_holders[number].pop_front());
    if (number_holders[number].size() == 0) return 0;
    holder = number_holders[number][0];
    if (memory_expect[holder].size() == 0)
      fail($sformatf("stack write at ray number 0x%02h memory depth %0d, %s %0d has made no push for it",
                     number, depth, "while its holder dispatch", inst[holder].dispatch));
    if (memory_expect[holder][0] != depth)
      fail($sformatf("stack write of dispatch %0d at ray number 0x%02h memory depth %0d, %s %0d",
                     inst[holder].dispatch, number, depth, "its pushes give depth",
                     memory_expect[holder][0]));
    void'(memory_expect[holder].pop_front());
    memory_writes_checked++;
    return 1;
  endfunction

  function automatic void memory_write_seen(int number, int depth);
    if (memory_write_match(number, depth)) return;
    for (int i = 0; i < instances; i++)
      if (inst[i].live && inst[i].number < 0 && inst[i].slice == number / 64) begin
        number_early[number].push_back(depth);
        return;
      end
    fail($sformatf("stack write at ray number 0x%02h memory depth %0d, which no ray in flight holds",
                   number, depth));
  endfunction

  // Once the unit is idle, every push that spilled to memory has been seen as a write
  function automatic void check_memory_writes(string what);
    for (int number = 0; number < 256; number++) begin
      if (number_early[number].size() > 0)
        fail($sformatf("%s: %0d stack writes at ray number 0x%02h that no holder's pushes explain",
                       what, number_early[number].size(), number));
      for (int k = 0; k < number_holders[number].size(); k++) begin
        int holder;
        holder = number_holders[number][k];
        if (memory_expect[holder].size() > 0)
          fail($sformatf("%s: dispatch %0d at ray number 0x%02h never wrote memory depth %0d", what,
                         inst[holder].dispatch, number, memory_expect[holder][0]));
      end
    end
  endfunction

  function automatic void learn_number(int index, logic [7:0] number);
    if (number[5:0] >= SLOTS)
      fail($sformatf("dispatch %0d has ray number 0x%02h beyond the slots",
                     inst[index].dispatch, number));
    learn_slice(index, int'(number[7:6]), "leaf port");
    if (inst[index].number < 0) begin
      if (by_number[number] >= 0 && by_number[number] != index)
        fail($sformatf("ray number 0x%02h given to dispatch %0d while dispatch %0d holds it",
                       number, inst[index].dispatch, inst[by_number[number]].dispatch));
      if (inst[index].first_visit_cycle <= number_free_cycle[number])
        fail($sformatf("dispatch %0d holds ray number 0x%02h since its first box request in %s %0d, %s %0d",
                       inst[index].dispatch, number, "cycle", inst[index].first_visit_cycle,
                       "before the number's last ray completed in cycle", number_free_cycle[number]));
      inst[index].number = int'(number);
      by_number[number] = index;
      number_holders[number].push_back(index);
      while (number_early[number].size() > 0)
        memory_write_match(int'(number), number_early[number].pop_front());
    end else if (inst[index].number != int'(number)) begin
      fail($sformatf("dispatch %0d changed ray number from 0x%02h to 0x%02h",
                     inst[index].dispatch, inst[index].number, number));
    end
  endfunction

  // Cycles from a box result to the next request of the same ray, leaves left out
  function automatic void loop_start(logic [15:0] ident);
    answer_cycle[ident] = cycle;
  endfunction

  function automatic void loop_end(logic [15:0] ident);
    if (loop_measure && answer_cycle[ident] > 0)
      if (int'(cycle - answer_cycle[ident]) > loop_latency_max)
        loop_latency_max = int'(cycle - answer_cycle[ident]);
    answer_cycle[ident] = 0;
  endfunction

  // Level 0 and three rows of the stack file per ray, with a head that a push moves back by
  // one and a pop that empties level 0 moves forward. Driven by the results that the bench
  // gives, it names the head of every push that spills, which the ports do not show.
  function automatic void stack_push(int index, int children);
    int total;
    total = stack_entries[index].size();
    if (total == MAX_STACK) return;
    if (stack_local[index] == 4) begin
      spill_pushes[stack_head[index]]++;
      if (total - 4 >= PAGE_ENTRIES) memory_expect[index].push_back(total - 4 - PAGE_ENTRIES);
    end
    if (stack_local[index] > 0) stack_head[index] = (stack_head[index] + 2) % 3;
    if (stack_local[index] < 4) stack_local[index]++;
    stack_entries[index].push_back(children);
  endfunction

  function automatic void stack_pop(int index);
    int top;
    if (stack_entries[index].size() == 0) return;
    top = stack_entries[index].size() - 1;
    stack_entries[index][top]--;
    if (stack_entries[index][top] > 0) return;
    void'(stack_entries[index].pop_back());
    if (stack_local[index] > 1) begin
      stack_local[index]--;
      stack_head[index] = (stack_head[index] + 1) % 3;
    end else begin
      // A fill brings back one level when spilled entries remain
      stack_local[index] = stack_entries[index].size() > 0 ? 1 : 0;
    end
  endfunction

  function automatic void stack_turn(int index, logic [140:0] answer);
    int hits;
    hits = 0;
    for (int i = 0; i < 8; i++) hits += int'(answer[17 * i + 16]);
    if (hits == 0) stack_pop(index);
    else if (hits > 1) stack_push(index, hits - 1);
  endfunction

  function automatic void box_visit(int port, logic [390:0] beat0, logic [390:0] beat1);
    logic [511:0] node;
    logic [255:0] ray;
    logic [31:0]  self;
    int           index;
    int           case_ray;
    expect_t      want;
    node = {beat1[255:0], beat0[255:0]};
    ray = {beat1[383:256], beat0[383:256]};
    index = by_ident[ray[15:0]];
    if (index < 0) fail($sformatf("box %0d request for no ray in flight (ident 0x%04h)", port,
                                  ray[15:0]));
    case_ray = inst[index].ray;
    if (ray[223:0] != ray_file[case_ray][223:0])
      fail($sformatf("box %0d request of dispatch %0d carries a changed ray word", port,
                     inst[index].dispatch));
    if (ray[255:224] != inst[index].t_hit)
      fail($sformatf("box %0d request of dispatch %0d carries t_hit %08h, expected %08h", port,
                     inst[index].dispatch, ray[255:224], inst[index].t_hit));
    if (inst[index].parked)
      fail($sformatf("box %0d request of dispatch %0d while its leaf is outstanding", port,
                     inst[index].dispatch));
    if (beat0[390] != (inst[index].visits == 0) || beat1[390] != beat0[390])
      fail($sformatf("box %0d request of dispatch %0d has root bit %0b at visit %0d", port,
                     inst[index].dispatch, beat0[390], inst[index].visits));
    learn_slice(index, port, "box port");
    self = node[78:47];
    if (inst[index].visits == 0) inst[index].first_visit_cycle = cycle;
    if (!node_at.exists({frame[0], self}))
      fail($sformatf("box %0d request of dispatch %0d carries node data of no node (0x%08h)",
                     port, inst[index].dispatch, self));
    if (node_file[node_at[{frame[0], self}]][511:0] != node)
      fail($sformatf("box %0d request of dispatch %0d carries wrong data for node 0x%08h", port,
                     inst[index].dispatch, self));
    if (int'(ray[15:0]) == trace_ident)
      $display("trace: dispatch %0d visit %0d node %08h t_hit %08h cycle %0d",
               inst[index].dispatch, inst[index].visits, self, ray[255:224], cycle);
    inst[index].open_update = -1;
    inst[index].visits++;
    inst[index].visit_hash = next_visit_hash(inst[index].visit_hash, self);
    stack_turn(index, box_answer(node, ray));
    want = expected(case_ray);
    if (inst[index].visits > int'(want.visits))
      fail($sformatf("dispatch %0d (ray %0d) visits node 0x%08h beyond its %0d expected visits",
                     inst[index].dispatch, case_ray, self, want.visits));
    visits_epoch++;
  endfunction

  // Returns the instance that waits for the hit update of this leaf
  function automatic int leaf_taken(logic [127:0] data);
    int      index;
    int      case_ray;
    expect_t want;
    leaf_t   leaf;
    index = by_dispatch[data[111:96]];
    if (index < 0 || !inst[index].live)
      fail($sformatf("leaf hand-off for dispatch %0d, which is not in flight", data[111:96]));
    learn_number(index, data[119:112]);
    case_ray = inst[index].ray;
    want = expected(case_ray);
    if (inst[index].parked)
      fail($sformatf("second leaf of dispatch %0d before its hit update", inst[index].dispatch));
    if (inst[index].leaves >= int'(want.leaf_count))
      fail($sformatf("dispatch %0d (ray %0d) sends leaf 0x%08h beyond its %0d expected leaves",
                     inst[index].dispatch, case_ray, data[31:0], want.leaf_count));
    leaf = leaf_t'(leaf_file[int'(want.leaf_first) + inst[index].leaves]);
    if (data[31:0] != leaf.address || data[63:32] != leaf.t_hit || data[95:64] != leaf.t_min
        || int'(data[127:121]) != int'(leaf.depth))
      fail({$sformatf("dispatch %0d (ray %0d) leaf %0d: ", inst[index].dispatch, case_ray,
                      inst[index].leaves),
            $sformatf("address %08h t_hit %08h t_min %08h depth %0d, ", data[31:0], data[63:32],
                      data[95:64], data[127:121]),
            $sformatf("expected %08h %08h %08h %0d", leaf.address, leaf.t_hit, leaf.t_min,
                      leaf.depth)});
    if (data[63:32] != inst[index].t_hit)
      fail($sformatf("dispatch %0d leaf %0d carries t_hit %08h, the last hit distance taken is %08h",
                     inst[index].dispatch, inst[index].leaves, data[63:32], inst[index].t_hit));
    if (int'(data[127:121]) != stack_entries[index].size())
      fail($sformatf("dispatch %0d leaf %0d shows %0d stack entries, the bench's levels hold %0d",
                     inst[index].dispatch, inst[index].leaves, data[127:121],
                     stack_entries[index].size()));
    if (inst[index].hits > 0) leaves_after_hit++;
    if (int'(ray_file[case_ray][15:0]) == trace_ident) $display("trace: leaf %08h", data[31:0]);
    answer_cycle[ray_file[case_ray][15:0]] = 0;
    inst[index].open_update = -1;
    inst[index].leaves++;
    inst[index].parked = 1;
    leaves_epoch++;
    return index;
  endfunction

  function automatic void hit_applied(int index, logic [95:0] update);
    if (!inst[index].live || !inst[index].parked)
      fail($sformatf("hit update taken for dispatch %0d, which is not waiting",
                     inst[index].dispatch));
    inst[index].parked = 0;
    if (update[88]) begin
      inst[index].t_hit = update[31:0];
      inst[index].hit_primitive = update[63:32];
      inst[index].hits++;
      inst[index].miss_after_hit = 0;
    end else if (inst[index].hits > 0) begin
      inst[index].miss_after_hit = 1;
    end
    if (!update[89]) stack_pop(index);
  endfunction

  function automatic void completion_taken(logic [127:0] data);
    int      index;
    int      case_ray;
    expect_t want;
    index = by_dispatch[data[111:96]];
    if (index < 0 || !inst[index].live)
      fail($sformatf("completion for dispatch %0d, which is not in flight", data[111:96]));
    inst[index].open_update = -1;
    learn_number(index, data[119:112]);
    case_ray = inst[index].ray;
    want = expected(case_ray);
    if (inst[index].leaves != int'(want.leaf_count))
      fail($sformatf("dispatch %0d (ray %0d) completes after %0d of %0d leaves",
                     inst[index].dispatch, case_ray, inst[index].leaves, want.leaf_count));
    if (inst[index].visits != int'(want.visits) || inst[index].visit_hash != want.visit_hash)
      fail({$sformatf("dispatch %0d (ray %0d) completes after %0d visits (hash %08h), ",
                      inst[index].dispatch, case_ray, inst[index].visits, inst[index].visit_hash),
            $sformatf("expected %0d (%08h)", want.visits, want.visit_hash)});
    if (data[65:64] != want.status[1:0] || data[63:32] != want.t_hit
        || data[31:0] != want.hit_primitive || int'(data[127:121]) != int'(want.depth)
        || data[95:66] != 0)
      fail({$sformatf("dispatch %0d (ray %0d) completion: ", inst[index].dispatch, case_ray),
            $sformatf("status %0d t_hit %08h primitive %08h depth %0d high %08h, ", data[65:64],
                      data[63:32], data[31:0], data[127:121], data[95:66]),
            $sformatf("expected %0d %08h %08h %0d", want.status, want.t_hit, want.hit_primitive,
                      want.depth)});
    if (inst[index].parked)
      fail($sformatf("dispatch %0d completes while its leaf is outstanding",
                     inst[index].dispatch));
    if (data[63:32] != inst[index].t_hit || data[31:0] != inst[index].hit_primitive)
      fail($sformatf("dispatch %0d completes with t_hit %08h primitive %08h, %s %08h %08h",
                     inst[index].dispatch, data[63:32], data[31:0], "its last hit was",
                     inst[index].t_hit, inst[index].hit_primitive));
    if (int'(data[127:121]) != stack_entries[index].size())
      fail($sformatf("dispatch %0d completes with %0d stack entries, the bench's levels hold %0d",
                     inst[index].dispatch, data[127:121], stack_entries[index].size()));
    if (inst[index].miss_after_hit) hits_kept++;
    inst[index].live = 0;
    by_ident[ray_file[case_ray][15:0]] = -1;
    by_number[inst[index].number] = -1;
    number_free_cycle[inst[index].number] = cycle;
    inst[index].completion_cycle = cycle;
    live--;
    completions++;
    completions_epoch++;
    slice_rule_exact = 0;
  endfunction

endpackage
