// Paterna-RTU top level.
// Four traversal slices share the ray dispatch, the leaf port, the hit
// routing, the spilled stack pages, the L1 port and the register ring. Every
// bus from a slice enters the top through a one-entry stage, so each ready
// back into a slice is a register output. Buses to the slice column far from
// their source get one register stage, and each slice gets the synchronized
// reset through its own register, one more in the far column, so that the
// slice sees its traffic and its reset in step.
module paterna_rtu
  import rtu_pkg::*;
(
  // Clocks, resets and scan
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic [CHAINS-1:0]      scan_in,
  output logic [CHAINS-1:0]      scan_out,

  // Ray dispatch
  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [RAY_W-1:0]       ray_data,

  // Box testers
  output logic                   box0_req_valid,
  input  logic                   box0_req_ready,
  output logic [BOX_REQ_W-1:0]   box0_req_data,
  input  logic                   box0_rsp_valid,
  output logic                   box0_rsp_ready,
  input  logic [BOX_RSP_W-1:0]   box0_rsp_data,
  output logic                   box1_req_valid,
  input  logic                   box1_req_ready,
  output logic [BOX_REQ_W-1:0]   box1_req_data,
  input  logic                   box1_rsp_valid,
  output logic                   box1_rsp_ready,
  input  logic [BOX_RSP_W-1:0]   box1_rsp_data,
  output logic                   box2_req_valid,
  input  logic                   box2_req_ready,
  output logic [BOX_REQ_W-1:0]   box2_req_data,
  input  logic                   box2_rsp_valid,
  output logic                   box2_rsp_ready,
  input  logic [BOX_RSP_W-1:0]   box2_rsp_data,
  output logic                   box3_req_valid,
  input  logic                   box3_req_ready,
  output logic [BOX_REQ_W-1:0]   box3_req_data,
  input  logic                   box3_rsp_valid,
  output logic                   box3_rsp_ready,
  input  logic [BOX_RSP_W-1:0]   box3_rsp_data,

  // Leaf hand-off and completion
  output logic                   leaf_valid,
  input  logic                   leaf_ready,
  output logic [LEAF_W-1:0]      leaf_data,

  // Hit update
  input  logic                   hit_valid,
  output logic                   hit_ready,
  input  logic [HIT_W-1:0]       hit_data,

  // L1 port
  output logic                   l1_req_valid,
  input  logic                   l1_req_ready,
  output logic                   l1_req_write,
  output logic [L1_ADDR_W-1:0]   l1_req_addr,
  output logic [L1_DATA_W/8-1:0] l1_req_be,
  output logic [L1_TAG_W-1:0]    l1_req_tag,
  output logic [L1_DATA_W-1:0]   l1_req_wdata,
  input  logic                   l1_rsp_valid,
  output logic                   l1_rsp_ready,
  input  logic [L1_TAG_W-1:0]    l1_rsp_tag,
  input  logic [L1_DATA_W-1:0]   l1_rsp_data,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data
);

  // Slices 1 and 3 lie far from the spine's left end, where dispatch, leaf,
  // hit and reset start. Slices 0 and 2 lie far from the inner corner, where
  // the page banks and the L1 arbiter sit.
  localparam logic [SLICES-1:0] FAR_FROM_EDGE = 4'b1010;
  localparam logic [SLICES-1:0] FAR_FROM_CORNER = 4'b0101;

  assign scan_out = '0;

  // Resets
  logic reset;
  logic ring_reset;

  rtu_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(reset)
  );

  rtu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_reset)
  );

  // Box tester ports
  logic [SLICES-1:0]    box_req_valid;
  logic [SLICES-1:0]    box_req_ready;
  logic [BOX_REQ_W-1:0] box_req_data [SLICES];
  logic [SLICES-1:0]    box_rsp_valid;
  logic [SLICES-1:0]    box_rsp_ready;
  logic [BOX_RSP_W-1:0] box_rsp_data [SLICES];

  assign box0_req_valid = box_req_valid[0];
  assign box1_req_valid = box_req_valid[1];
  assign box2_req_valid = box_req_valid[2];
  assign box3_req_valid = box_req_valid[3];
  assign box0_req_data = box_req_data[0];
  assign box1_req_data = box_req_data[1];
  assign box2_req_data = box_req_data[2];
  assign box3_req_data = box_req_data[3];
  assign box_req_ready = {box3_req_ready, box2_req_ready, box1_req_ready, box0_req_ready};
  assign box_rsp_valid = {box3_rsp_valid, box2_rsp_valid, box1_rsp_valid, box0_rsp_valid};
  assign box_rsp_data[0] = box0_rsp_data;
  assign box_rsp_data[1] = box1_rsp_data;
  assign box_rsp_data[2] = box2_rsp_data;
  assign box_rsp_data[3] = box3_rsp_data;
  assign box0_rsp_ready = box_rsp_ready[0];
  assign box1_rsp_ready = box_rsp_ready[1];
  assign box2_rsp_ready = box_rsp_ready[2];
  assign box3_rsp_ready = box_rsp_ready[3];

  // Common units, slice side
  logic [SLICES-1:0]     dispatch_valid;
  logic [SLICES-1:0]     dispatch_ready;
  logic [RAY_IN_W-1:0]   dispatch_data;
  logic [SLICES-1:0]     leaf_in_valid;
  logic [SLICES-1:0]     leaf_in_ready;
  logic [LEAF_W-1:0]     leaf_in_data [SLICES];
  logic [SLICES-1:0]     hit_out_valid;
  logic [SLICES-1:0]     hit_out_ready;
  logic [HIT_W-1:0]      hit_out_data;
  logic [SLICES-1:0]     miss_valid;
  logic [SLICES-1:0]     miss_ready;
  logic [MISS_REQ_W-1:0] miss_data [SLICES];
  logic [SLICES-1:0]     fetch_valid;
  logic [SLICES-1:0]     fetch_ready;
  logic [MISS_RSP_W-1:0] fetch_data;
  logic [SLICES-1:0]     spill_valid;
  logic [SLICES-1:0]     spill_ready;
  logic [SPILL_W-1:0]    spill_data [SLICES];
  logic [SLICES-1:0]     fill_valid;
  logic [SLICES-1:0]     fill_ready;
  logic [SLICES-1:0]     fill_offer;
  logic [SLICES-1:0]     fill_taken;
  logic [SLOT_W-1:0]     fill_slot [SLICES];
  logic [SLICES-1:0]     answer_valid;
  logic [SPILL_W-1:0]    answer_data [SLICES];
  logic [SLICES-1:0]     column_busy;
  logic [SLICES-1:0]     slice_ray_valid;
  logic [SLICES-1:0]     slice_ray_ready;
  logic [RAY_IN_W-1:0]   slice_ray_data [SLICES];
  logic [SLICES-1:0]     slice_hit_valid;
  logic [SLICES-1:0]     slice_hit_ready;
  logic [HIT_W-1:0]      slice_hit_data [SLICES];
  logic [SLICES-1:0]     slice_fetch_valid;
  logic [SLICES-1:0]     slice_fetch_ready;
  logic [MISS_RSP_W-1:0] slice_fetch_data [SLICES];

  // Slice status, registered once
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] freed;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] slice_visit;
  logic [SLICES-1:0] slice_miss;

  // Configuration
  logic [31:0] root;
  logic [31:0] stack_base;
  logic        invalidate;
  logic        invalidate_pending;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    localparam bit EDGE_FAR = FAR_FROM_EDGE[s];
    localparam bit CORNER_FAR = FAR_FROM_CORNER[s];

    logic                  rst;
    logic                  ray_in_valid;
    logic                  ray_in_ready;
    logic [RAY_IN_W-1:0]   ray_in_data;
    logic                  leaf_valid_out;
    logic                  leaf_ready_in;
    logic [LEAF_W-1:0]     leaf_data_out;
    logic                  hit_valid_in;
    logic                  hit_ready_out;
    logic [HIT_W-1:0]      hit_data_in;
    logic                  miss_req_valid;
    logic                  miss_req_ready;
    logic [MISS_REQ_W-1:0] miss_req_data;
    logic                  miss_rsp_valid;
    logic                  miss_rsp_ready;
    logic [MISS_RSP_W-1:0] miss_rsp_data;
    logic                  spill_valid_out;
    logic                  spill_ready_in;
    logic [SPILL_W-1:0]    spill_data_out;
    logic                  fill_req_valid;
    logic                  fill_req_ready;
    logic [SLOT_W-1:0]     fill_req_slot;
    logic                  fill_rsp_valid;
    logic [SPILL_W-1:0]    fill_rsp_data;
    logic                  cfg_busy;
    logic                  cfg_visit;
    logic                  cfg_miss;
    logic                  box_rsp_ready_slice;
    logic                  box_req_offer;
    logic                  release_valid;
    logic [SLOT_W-1:0]     release_slot;
    logic                  running;

    // Slice reset, one register more in the far column
    if (EDGE_FAR) begin : far_reset
      logic [1:0] stages;
      always_ff @(posedge clk) begin
        stages <= {stages[0], reset};
      end
      assign rst = stages[1];
    end else begin : near_reset
      logic stage;
      always_ff @(posedge clk) begin
        stage <= reset;
      end
      assign rst = stage;
    end

    // Nothing is taken from a slice or given to it while it is in reset.
    assign running = !rst;

    rtu_slice u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .scan_in(scan_in[SLICE_CHAINS*s +: SLICE_CHAINS]),
      .scan_out(),
      .slice_id(2'(s)),
      .ray_in_valid(ray_in_valid),
      .ray_in_ready(ray_in_ready),
      .ray_in_data(ray_in_data),
      .box_req_valid(box_req_offer),
      .box_req_ready(box_req_ready[s]),
      .box_req_data(box_req_data[s]),
      .box_rsp_valid(box_rsp_valid[s]),
      .box_rsp_ready(box_rsp_ready_slice),
      .box_rsp_data(box_rsp_data[s]),
      .leaf_valid(leaf_valid_out),
      .leaf_ready(leaf_ready_in),
      .leaf_data(leaf_data_out),
      .leaf_release_valid(release_valid),
      .leaf_release_slot(release_slot),
      .hit_valid(hit_valid_in),
      .hit_ready(hit_ready_out),
      .hit_data(hit_data_in),
      .miss_req_valid(miss_req_valid),
      .miss_req_ready(miss_req_ready),
      .miss_req_data(miss_req_data),
      .miss_rsp_valid(miss_rsp_valid),
      .miss_rsp_ready(miss_rsp_ready),
      .miss_rsp_data(miss_rsp_data),
      .spill_valid(spill_valid_out),
      .spill_ready(spill_ready_in),
      .spill_data(spill_data_out),
      .fill_req_valid(fill_req_valid),
      .fill_req_ready(fill_req_ready),
      .fill_req_slot(fill_req_slot),
      .fill_rsp_valid(fill_rsp_valid),
      .fill_rsp_data(fill_rsp_data),
      .cfg_root(root),
      .cfg_invalidate(invalidate),
      .cfg_busy(cfg_busy),
      .cfg_visit(cfg_visit),
      .cfg_miss(cfg_miss)
    );

    // The box request leaves the slice's port register for the tester directly. After a short reset the top is
    // out of reset before the slice has cleared that register, so a request from before the reset is held back.
    assign box_req_valid[s] = box_req_offer && running;
    assign box_rsp_ready[s] = box_rsp_ready_slice && !reset && running;

    // Slot release once the leaf port has taken the completion, one register more in the far column. The slot
    // stays held while its completion waits in the top, so its next ray cannot meet the old ray's depth clear.
    if (EDGE_FAR) begin : far_release
      logic [1:0]        valid_q;
      logic [SLOT_W-1:0] slot_q [2];

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= '0;
        end else begin
          valid_q <= {valid_q[0], freed[s]};
        end
      end

      always_ff @(posedge clk) begin
        if (freed[s]) begin
          slot_q[0] <= leaf_data[112 +: SLOT_W];
        end
        if (valid_q[0]) begin
          slot_q[1] <= slot_q[0];
        end
      end

      assign release_valid = valid_q[1];
      assign release_slot = slot_q[1];
    end else begin : near_release
      logic              valid_q;
      logic [SLOT_W-1:0] slot_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= freed[s];
        end
      end

      always_ff @(posedge clk) begin
        if (freed[s]) begin
          slot_q <= leaf_data[112 +: SLOT_W];
        end
      end

      assign release_valid = valid_q;
      assign release_slot = slot_q;
    end

    // Ray, hit and node beats from their common stages
    assign ray_in_valid = slice_ray_valid[s];
    assign ray_in_data = slice_ray_data[s];
    assign slice_ray_ready[s] = ray_in_ready && running;
    assign hit_valid_in = slice_hit_valid[s];
    assign hit_data_in = slice_hit_data[s];
    assign slice_hit_ready[s] = hit_ready_out && running;
    assign miss_rsp_valid = slice_fetch_valid[s];
    assign miss_rsp_data = slice_fetch_data[s];
    assign slice_fetch_ready[s] = miss_rsp_ready && running;

    // Leaf hand-off
    top_column_stage #(
      .WIDTH(LEAF_W)
    ) u_leaf_stage (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(leaf_valid_out && running),
      .in_ready(leaf_ready_in),
      .in_data(leaf_data_out),
      .out_valid(leaf_in_valid[s]),
      .out_ready(leaf_in_ready[s]),
      .out_data(leaf_in_data[s])
    );

    // Node miss and its beats
    top_column_stage #(
      .WIDTH(MISS_REQ_W)
    ) u_miss_stage (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(miss_req_valid && running),
      .in_ready(miss_req_ready),
      .in_data(miss_req_data),
      .out_valid(miss_valid[s]),
      .out_ready(miss_ready[s]),
      .out_data(miss_data[s])
    );

    // Spill and fill
    top_column_stage #(
      .WIDTH(SPILL_W)
    ) u_spill_stage (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(spill_valid_out && running),
      .in_ready(spill_ready_in),
      .in_data(spill_data_out),
      .out_valid(spill_valid[s]),
      .out_ready(spill_ready[s]),
      .out_data(spill_data[s])
    );

    top_column_stage #(
      .WIDTH(SLOT_W)
    ) u_fill_stage (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(fill_req_valid && running),
      .in_ready(fill_req_ready),
      .in_data(fill_req_slot),
      .out_valid(fill_valid[s]),
      .out_ready(fill_taken[s]),
      .out_data(fill_slot[s])
    );

    // A fill waits while the slice's spill stage is full, so it never overtakes an older spill of its ray.
    assign fill_offer[s] = fill_valid[s] && !spill_valid[s];
    assign fill_taken[s] = fill_ready[s] && !spill_valid[s];

    if (CORNER_FAR) begin : far_answer
      logic               valid_q;
      logic [SPILL_W-1:0] data_q;
      logic               answer_clock;

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= answer_valid[s];
        end
      end

      rtu_icg u_answer_gate (
        .clk(clk),
        .enable(answer_valid[s]),
        .test_enable(scan_en),
        .gclk(answer_clock)
      );

      always_ff @(posedge answer_clock) begin
        data_q <= answer_data[s];
      end

      assign fill_rsp_valid = valid_q;
      assign fill_rsp_data = data_q;
    end else begin : near_answer
      assign fill_rsp_valid = answer_valid[s];
      assign fill_rsp_data = answer_data[s];
    end

    // A spill or fill still in its stage holds back the slice's completions.
    assign column_busy[s] = spill_valid[s] || fill_valid[s];

    // Status pulses
    always_ff @(posedge clk) begin
      if (reset) begin
        slice_free[s] <= 1'b0;
        slice_busy[s] <= 1'b0;
        slice_visit[s] <= 1'b0;
        slice_miss[s] <= 1'b0;
      end else begin
        slice_free[s] <= freed[s] && running;
        slice_busy[s] <= cfg_busy && running;
        slice_visit[s] <= cfg_visit && running;
        slice_miss[s] <= cfg_miss && running;
      end
    end
  end

  // Ray dispatch
  logic dispatch_idle;

  ray_dispatch u_dispatch (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .hold(invalidate_pending),
    .slice_valid(dispatch_valid),
    .slice_ready(dispatch_ready),
    .slice_data(dispatch_data),
    .slice_free(slice_free),
    .idle(dispatch_idle)
  );

  top_broadcast_stage #(
    .WIDTH(RAY_IN_W),
    .FAR(FAR_FROM_EDGE)
  ) u_dispatch_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(dispatch_valid),
    .in_ready(dispatch_ready),
    .in_data(dispatch_data),
    .out_valid(slice_ray_valid),
    .out_ready(slice_ray_ready),
    .out_data(slice_ray_data)
  );

  // Leaf port
  logic [3:0]        lane_lookup_valid;
  logic [SLOT_W+1:0] lane_lookup_ray [4];
  logic [3:0]        lane_access_valid;
  logic [SLOT_W+1:0] lane_access_ray [4];
  logic              clear_valid;
  logic [1:0]        clear_slice;
  logic [SLOT_W-1:0] clear_slot;
  logic              done;

  leaf_arb u_leaf (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .slice_valid(leaf_in_valid),
    .slice_ready(leaf_in_ready),
    .slice_data(leaf_in_data),
    .lane_lookup_valid(lane_lookup_valid),
    .lane_lookup_ray(lane_lookup_ray),
    .lane_access_valid(lane_access_valid),
    .lane_access_ray(lane_access_ray),
    .column_busy(column_busy),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_data(leaf_data),
    .clear_valid(clear_valid),
    .clear_slice(clear_slice),
    .clear_slot(clear_slot),
    .done(done),
    .freed(freed)
  );

  // Hit routing
  hit_route u_hit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .slice_valid(hit_out_valid),
    .slice_ready(hit_out_ready),
    .slice_data(hit_out_data)
  );

  top_broadcast_stage #(
    .WIDTH(HIT_W),
    .FAR(FAR_FROM_EDGE)
  ) u_hit_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(hit_out_valid),
    .in_ready(hit_out_ready),
    .in_data(hit_out_data),
    .out_valid(slice_hit_valid),
    .out_ready(slice_hit_ready),
    .out_data(slice_hit_data)
  );

  // Spill crossbar and stack pages
  logic [3:0]         lane_open;
  logic [3:0]         lane_valid;
  logic [3:0]         lane_fill;
  logic [1:0]         lane_slice [4];
  logic [SLOT_W-1:0]  lane_slot [4];
  logic [ENTRY_W-1:0] lane_entry [4];
  logic [SLICES-1:0]  fill_busy;

  spill_xbar u_xbar (
    .clk(clk),
    .reset(reset),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .fill_valid(fill_offer),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .lane_open(lane_open),
    .lane_lookup_valid(lane_lookup_valid),
    .lane_lookup_ray(lane_lookup_ray),
    .lane_access_valid(lane_access_valid),
    .lane_access_ray(lane_access_ray),
    .fill_busy(fill_busy),
    .lane_valid(lane_valid),
    .lane_fill(lane_fill),
    .lane_slice(lane_slice),
    .lane_slot(lane_slot),
    .lane_entry(lane_entry)
  );

  logic                 stack_valid;
  logic                 stack_ready;
  logic                 stack_write;
  logic [31:0]          stack_addr;
  logic [7:0]           stack_tag;
  logic [ENTRY_W-1:0]   stack_entry;
  logic                 memory_write_ack;
  logic [5:0]           memory_ack_tag;
  logic                 memory_read_valid;
  logic [L1_DATA_W-1:0] memory_read_data;

  stack_pages u_pages (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .stack_base(stack_base),
    .lane_valid(lane_valid),
    .lane_fill(lane_fill),
    .lane_slice(lane_slice),
    .lane_slot(lane_slot),
    .lane_entry(lane_entry),
    .lane_open(lane_open),
    .lane_lookup_valid(lane_lookup_valid),
    .lane_lookup_ray(lane_lookup_ray),
    .lane_access_valid(lane_access_valid),
    .lane_access_ray(lane_access_ray),
    .fill_busy(fill_busy),
    .clear_valid(clear_valid),
    .clear_slice(clear_slice),
    .clear_slot(clear_slot),
    .fill_valid(answer_valid),
    .fill_data(answer_data),
    .stack_valid(stack_valid),
    .stack_ready(stack_ready),
    .stack_write(stack_write),
    .stack_addr(stack_addr),
    .stack_tag(stack_tag),
    .stack_entry(stack_entry),
    .memory_write_ack(memory_write_ack),
    .memory_ack_tag(memory_ack_tag),
    .memory_read_valid(memory_read_valid),
    .memory_read_data(memory_read_data)
  );

  // L1 port
  l1_arb u_l1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .stack_valid(stack_valid),
    .stack_ready(stack_ready),
    .stack_write(stack_write),
    .stack_addr(stack_addr),
    .stack_tag(stack_tag),
    .stack_entry(stack_entry),
    .memory_write_ack(memory_write_ack),
    .memory_ack_tag(memory_ack_tag),
    .memory_read_valid(memory_read_valid),
    .memory_read_data(memory_read_data),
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
    .l1_rsp_data(l1_rsp_data)
  );

  top_broadcast_stage #(
    .WIDTH(MISS_RSP_W),
    .FAR(FAR_FROM_CORNER)
  ) u_fetch_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(fetch_valid),
    .in_ready(fetch_ready),
    .in_data(fetch_data),
    .out_valid(slice_fetch_valid),
    .out_ready(slice_fetch_ready),
    .out_data(slice_fetch_data)
  );

  // Register ring
  logic        ring_request;
  logic [2:0]  ring_request_index;
  logic        ring_request_write;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic        ring_performed;
  logic [31:0] ring_read_data;
  logic        ring_main_reset;

  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .request_index(ring_request_index),
    .request_write(ring_request_write),
    .request_data(ring_request_data),
    .acknowledge(ring_acknowledge),
    .performed(ring_performed),
    .read_data(ring_read_data),
    .main_reset_n(rst_n),
    .main_reset_late(ring_main_reset)
  );

  ring_regs u_regs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(ring_request),
    .request_index(ring_request_index),
    .request_write(ring_request_write),
    .request_data(ring_request_data),
    .ring_in_reset(ring_main_reset),
    .acknowledge(ring_acknowledge),
    .performed(ring_performed),
    .read_data(ring_read_data),
    .root(root),
    .stack_base(stack_base),
    .invalidate(invalidate),
    .invalidate_pending(invalidate_pending),
    .idle(dispatch_idle && slice_busy == '0),
    .done(done),
    .visit(slice_visit),
    .miss(slice_miss)
  );

endmodule
