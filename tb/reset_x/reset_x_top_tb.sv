// Four-state reset bench of paterna_rtu: no control output unknown after reset
`timescale 1ps/1ps

module reset_x_top_tb;
  import rtu_pkg::*;
  import reset_x_pkg::*;

  localparam int HALF_PERIOD = 571;
  localparam int RING_HALF_PERIOD = 5000;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 200;
  localparam int TRAFFIC_LIMIT = 30000;
  localparam int DEPTHS [12] = '{3, 15, 0, 9, 13, 6, 1, 11, 14, 2, 12, 7};

  logic                   clk;
  logic                   rst_n;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic                   scan_en;
  logic [CHAINS-1:0]      scan_in;
  logic [CHAINS-1:0]      scan_out;
  logic                   ray_valid;
  logic                   ray_ready;
  logic [RAY_W-1:0]       ray_data;
  logic [SLICES-1:0]      box_req_valid;
  logic [SLICES-1:0]      box_req_ready;
  logic [BOX_REQ_W-1:0]   box_req_data [SLICES];
  logic [SLICES-1:0]      box_rsp_valid;
  logic [SLICES-1:0]      box_rsp_ready;
  logic [BOX_RSP_W-1:0]   box_rsp_data [SLICES];
  logic                   leaf_valid;
  logic                   leaf_ready;
  logic [LEAF_W-1:0]      leaf_data;
  logic                   hit_valid;
  logic                   hit_ready;
  logic [HIT_W-1:0]       hit_data;
  logic                   l1_req_valid;
  logic                   l1_req_ready;
  logic                   l1_req_write;
  logic [L1_ADDR_W-1:0]   l1_req_addr;
  logic [L1_DATA_W/8-1:0] l1_req_be;
  logic [L1_TAG_W-1:0]    l1_req_tag;
  logic [L1_DATA_W-1:0]   l1_req_wdata;
  logic                   l1_rsp_valid;
  logic                   l1_rsp_ready;
  logic [L1_TAG_W-1:0]    l1_rsp_tag;
  logic [L1_DATA_W-1:0]   l1_rsp_data;
  logic                   ring_in_valid;
  logic [31:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [31:0]            ring_out_data;

  paterna_rtu u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .box0_req_valid(box_req_valid[0]),
    .box0_req_ready(box_req_ready[0]),
    .box0_req_data(box_req_data[0]),
    .box0_rsp_valid(box_rsp_valid[0]),
    .box0_rsp_ready(box_rsp_ready[0]),
    .box0_rsp_data(box_rsp_data[0]),
    .box1_req_valid(box_req_valid[1]),
    .box1_req_ready(box_req_ready[1]),
    .box1_req_data(box_req_data[1]),
    .box1_rsp_valid(box_rsp_valid[1]),
    .box1_rsp_ready(box_rsp_ready[1]),
    .box1_rsp_data(box_rsp_data[1]),
    .box2_req_valid(box_req_valid[2]),
    .box2_req_ready(box_req_ready[2]),
    .box2_req_data(box_req_data[2]),
    .box2_rsp_valid(box_rsp_valid[2]),
    .box2_rsp_ready(box_rsp_ready[2]),
    .box2_rsp_data(box_rsp_data[2]),
    .box3_req_valid(box_req_valid[3]),
    .box3_req_ready(box_req_ready[3]),
    .box3_req_data(box_req_data[3]),
    .box3_rsp_valid(box_rsp_valid[3]),
    .box3_rsp_ready(box_rsp_ready[3]),
    .box3_rsp_data(box_rsp_data[3]),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_write(l1_req_write),
    .l1_req_addr(l1_req_addr),
    .l1_req_be(l1_req_be),
    .l1_req_tag(l1_req_tag),
    .l1_req_wdata(l1_req_wdata),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_tag(l1_rsp_tag),
    .l1_rsp_data(l1_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Clocks and cycle counts
  longint cycle;
  longint ring_cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #HALF_PERIOD clk = 1'b1;
      cycle++;
      #HALF_PERIOD clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_cycle = 0;
    #1300;
    forever begin
      #RING_HALF_PERIOD ring_clk = 1'b1;
      ring_cycle++;
      #RING_HALF_PERIOD ring_clk = 1'b0;
    end
  end

  // Box testers and triangle side
  int visits [SLICES];
  int completions;

  for (genvar s = 0; s < SLICES; s++) begin : box
    reset_x_box u_box (
      .clk(clk),
      .req_valid(box_req_valid[s]),
      .req_ready(box_req_ready[s]),
      .req_data(box_req_data[s]),
      .rsp_valid(box_rsp_valid[s]),
      .rsp_ready(box_rsp_ready[s]),
      .rsp_data(box_rsp_data[s]),
      .visits(visits[s])
    );
  end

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

  // L1: node beats from the tree, stack beats from a memory that starts unknown
  logic [L1_DATA_W-1:0] memory [logic [26:0]];
  logic [L1_TAG_W-1:0]  answer_tag [$];
  logic [L1_DATA_W-1:0] answer_data [$];
  longint               answer_due [$];
  int                   stack_writes;
  int                   stack_reads;

  initial begin
    l1_req_ready = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_rsp_tag = 'x;
    l1_rsp_data = 'x;
    stack_writes = 0;
    stack_reads = 0;
  end

  always @(posedge clk) begin
    logic [26:0]          beat;
    logic [511:0]         node;
    logic [L1_DATA_W-1:0] data;

    if (l1_req_valid === 1'b1 && l1_req_ready) begin
      beat = l1_req_addr[31:5];
      data = 'x;
      if (l1_req_write) begin
        if (!memory.exists(beat)) begin
          memory[beat] = 'x;
        end
        for (int byte_index = 0; byte_index < L1_DATA_W / 8; byte_index++) begin
          if (l1_req_be[byte_index]) begin
            memory[beat][8 * byte_index +: 8] = l1_req_wdata[8 * byte_index +: 8];
          end
        end
        stack_writes++;
      end else if (l1_req_tag[7]) begin
        if (memory.exists(beat)) begin
          data = memory[beat];
        end
        stack_reads++;
      end else begin
        node = node_image({l1_req_addr[31:6], 6'b0});
        data = l1_req_addr[5] ? node[511:256] : node[255:0];
      end
      answer_tag.push_back(l1_req_tag);
      answer_data.push_back(data);
      answer_due.push_back(cycle + longint'($urandom_range(40, 2)));
    end

    if (l1_rsp_valid && l1_rsp_ready === 1'b1) begin
      void'(answer_tag.pop_front());
      void'(answer_data.pop_front());
      void'(answer_due.pop_front());
    end

    if (answer_tag.size() > 0 && answer_due[0] <= cycle) begin
      l1_rsp_valid <= 1'b1;
      l1_rsp_tag <= answer_tag[0];
      l1_rsp_data <= answer_data[0];
    end else begin
      l1_rsp_valid <= 1'b0;
      l1_rsp_tag <= 'x;
      l1_rsp_data <= 'x;
    end

    l1_req_ready <= $urandom_range(3, 0) != 0;
  end

  // Ring words that come back
  logic [31:0] ring_words [$];
  string       trouble;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_words.push_back(ring_out_data);
    end
  end

  // One packet, sent again while the answer is busy
  task automatic ring_access(logic [31:0] header, logic [31:0] data, output logic [31:0] answer);
    for (int attempt = 0; attempt < 64; attempt++) begin
      ring_words.delete();
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= header;
      @(posedge ring_clk);
      ring_in_data <= data;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 'x;
      repeat (3) @(posedge ring_clk);
      if (ring_words.size() == 2 && ring_words[0][31:30] == 2'd2) begin
        answer = ring_words[1];
        return;
      end
      if (ring_words.size() != 2 || ring_words[0][31:30] != 2'd3 || ring_words[1] != 32'd1) begin
        break;
      end
    end
    answer = 'x;
    trouble = $sformatf("ring access %h not answered", header);
  endtask

  // Unknown control outputs, by name, with the first cycle each was seen
  string  phase;
  bit     armed_ready;
  bit     armed_valid;
  bit     armed_strobe;
  bit     armed_ring;
  longint first_cycle [string];
  string  first_phase [string];
  longint unknown_samples [string];
  string  unknown_order [$];
  bit     watched [string];
  bit     unknown_at_power_up [string];
  longint samples;
  longint ring_samples;

  function automatic void watch(string name, logic [31:0] value, bit armed, longint at);
    watched[name] = 1'b1;
    if (!armed) begin
      if ($isunknown(value) && phase == "power-up") begin
        unknown_at_power_up[name] = 1'b1;
      end
    end else if ($isunknown(value)) begin
      if (!first_cycle.exists(name)) begin
        first_cycle[name] = at;
        first_phase[name] = phase;
        unknown_samples[name] = 0;
        unknown_order.push_back(name);
      end
      unknown_samples[name]++;
    end
  endfunction

  // Control outputs of the top. Readies count from the first edge after
  // rst_n falls and valids from the fourth (Paterna-RTU interface, section
  // Resets), the request strobes once the unit is out of reset.
  task automatic sample_controls();
    watch("ray_ready", ray_ready, armed_ready, cycle);
    watch("hit_ready", hit_ready, armed_ready, cycle);
    watch("l1_rsp_ready", l1_rsp_ready, armed_ready, cycle);
    watch("box0_rsp_ready", box_rsp_ready[0], armed_ready, cycle);
    watch("box1_rsp_ready", box_rsp_ready[1], armed_ready, cycle);
    watch("box2_rsp_ready", box_rsp_ready[2], armed_ready, cycle);
    watch("box3_rsp_ready", box_rsp_ready[3], armed_ready, cycle);
    watch("leaf_valid", leaf_valid, armed_valid, cycle);
    watch("l1_req_valid", l1_req_valid, armed_valid, cycle);
    watch("box0_req_valid", box_req_valid[0], armed_valid, cycle);
    watch("box1_req_valid", box_req_valid[1], armed_valid, cycle);
    watch("box2_req_valid", box_req_valid[2], armed_valid, cycle);
    watch("box3_req_valid", box_req_valid[3], armed_valid, cycle);
    watch("l1_req_write", l1_req_write, armed_strobe, cycle);
    watch("l1_req_be", l1_req_be, armed_strobe, cycle);
  endtask

  // Sampled mid-cycle
  always @(negedge clk) begin
    samples += armed_ready;
    sample_controls();
  end

  // The forwarding register has no reset and passes words in reset too.
  always @(negedge ring_clk) begin
    ring_samples += armed_ring;
    watch("ring_out_valid", ring_out_valid, armed_ring, ring_cycle);
  end

  // Runs
  int          sent;
  longint      fall_cycle;
  longint      rise_cycle;
  longint      release_cycle;
  logic [31:0] answer;

  initial begin
    armed_ready = 1'b0;
    armed_valid = 1'b0;
    armed_strobe = 1'b0;
    armed_ring = 1'b0;
    samples = 0;
    ring_samples = 0;
    sent = 0;
    trouble = "";
    phase = "power-up";

    // Power-up: resets not yet driven, every data input unknown
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    ray_valid = 1'b0;
    ray_data = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    fork
      begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        armed_ring = 1'b1;
      end
    join_none

    #50;
    sample_controls();
    watch("ring_out_valid", ring_out_valid, armed_ring, ring_cycle);

    // Both resets fall before the first edge and are held
    #150;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fall_cycle = cycle;
    phase = "reset";
    armed_ready = 1'b1;
    #100;
    sample_controls();
    repeat (3) @(posedge clk);
    armed_valid = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    #300;
    rst_n = 1'b1;
    rise_cycle = cycle;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        #700;
        ring_rst_n = 1'b1;
      end
    join_none

    // Out of reset from the second edge after rst_n rises
    repeat (2) @(posedge clk);
    release_cycle = cycle;
    phase = "idle";
    armed_strobe = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Stack area away from the tree, then a burst of rays with known data
    phase = "traffic";
    ring_access(32'h4500_0104, STACK_BASE, answer);
    ring_access(32'h0500_0104, 32'd0, answer);
    if (answer !== STACK_BASE && trouble == "") begin
      trouble = $sformatf("STACK_BASE reads %h", answer);
    end
    ring_access(32'h0500_0000, 32'd0, answer);
    if (answer !== RING_ID && trouble == "") begin
      trouble = $sformatf("ID reads %h", answer);
    end

    @(posedge clk);
    while (sent < $size(DEPTHS)) begin
      ray_valid <= 1'b1;
      ray_data <= ray_word(sent, DEPTHS[sent]);
      @(posedge clk);
      while (ray_ready !== 1'b1) begin
        @(posedge clk);
      end
      sent++;
      ray_valid <= 1'b0;
      ray_data <= 'x;
      repeat ($urandom_range(4, 0)) @(posedge clk);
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
    if (trouble == "" && completions != $size(DEPTHS)) begin
      trouble = $sformatf("%0d of %0d rays completed", completions, $size(DEPTHS));
    end
    if (trouble == "" && stack_reads == 0) begin
      trouble = "no stack entry came back from memory";
    end
    foreach (DEPTHS[ray]) begin
      int leaves;
      leaves = u_leaf.leaf_count.exists(ray) ? u_leaf.leaf_count[ray] : 0;
      if (trouble == "" && leaves != DEPTHS[ray] + 1) begin
        trouble = $sformatf("ray %0d handed off %0d leaves, not %0d", ray, leaves, DEPTHS[ray] + 1);
      end
    end

    $display("top bench: %0d of %0d control outputs unknown before reset",
             unknown_at_power_up.num(), watched.num());
    $display("top bench: rst_n fell after %0d edges and rose in cycle %0d, out of reset from edge %0d, %0d rays, %0d visits, %0d stack writes, %0d stack reads, end at cycle %0d",
             fall_cycle, rise_cycle, release_cycle, sent, visits.sum(), stack_writes, stack_reads, cycle);
    report("paterna_rtu");
    $finish;
  end

  task automatic report(string level);
    string names;

    foreach (unknown_order[index]) begin
      string name;
      name = unknown_order[index];
      $display("%s: %s unknown first at %s cycle %0d (%s), in %0d samples",
               level, name, name == "ring_out_valid" ? "ring_clk" : "clk", first_cycle[name],
               first_phase[name], unknown_samples[name]);
      names = {names, index == 0 ? "" : ", ", $sformatf("%s at cycle %0d", name, first_cycle[name])};
    end

    if (unknown_order.size() != 0) begin
      $error("FOURSTATE %s FAIL: unknown %s", level, names);
    end else if (trouble != "" || samples == 0 || ring_samples == 0) begin
      $error("FOURSTATE %s FAIL: traffic did not run (%s)", level, trouble == "" ? "no samples" : trouble);
    end else begin
      $display("FOURSTATE %s PASS: %0d control outputs known in all %0d clk and %0d ring_clk cycles from reset",
               level, watched.num(), samples, ring_samples);
    end
  endtask

endmodule
