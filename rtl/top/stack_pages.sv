// Spilled stack entries: the page banks, the per-ray spill depth and the way
// to memory. Each of the four lanes owns one page bank and the depth of the
// rays whose slot falls in it. A request reads its ray's depth in the first
// stage, and the second stage accesses the bank or hands the entry to memory
// and writes the new depth back. Page fills answer two cycles after the
// bank read through a register per slice, and a fill from memory waits in a
// holding register until its slice has no page answer in that cycle.
module stack_pages
  import rtu_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [31:0]        stack_base,

  // Requests from the crossbar
  input  logic [3:0]         lane_valid,
  input  logic [3:0]         lane_fill,
  input  logic [1:0]         lane_slice [4],
  input  logic [SLOT_W-1:0]  lane_slot [4],
  input  logic [ENTRY_W-1:0] lane_entry [4],
  output logic [3:0]         lane_open,
  output logic [3:0]         lane_lookup_valid,
  output logic [SLOT_W+1:0]  lane_lookup_ray [4],
  output logic [3:0]         lane_access_valid,
  output logic [SLOT_W+1:0]  lane_access_ray [4],
  output logic [SLICES-1:0]  fill_busy,

  // Completion clear
  input  logic               clear_valid,
  input  logic [1:0]         clear_slice,
  input  logic [SLOT_W-1:0]  clear_slot,

  // Fill answers
  output logic [SLICES-1:0]  fill_valid,
  output logic [SPILL_W-1:0] fill_data [SLICES],

  // Memory
  output logic               stack_valid,
  input  logic               stack_ready,
  output logic               stack_write,
  output logic [31:0]        stack_addr,
  output logic [7:0]         stack_tag,
  output logic [ENTRY_W-1:0] stack_entry,
  input  logic               memory_write_ack,
  input  logic [5:0]         memory_ack_tag,
  input  logic               memory_read_valid,
  input  logic [L1_DATA_W-1:0] memory_read_data
);

  localparam int LANES = 4;
  localparam int LANE_RAYS = (RAYS + LANES - 1) / LANES;
  localparam int ROWS = SLICES * LANE_RAYS;
  localparam int INDEX_W = $clog2(ROWS);

  // Depth read stage
  logic [LANES-1:0]    lookup_valid;
  logic [LANES-1:0]    lookup_fill;
  logic [1:0]          lookup_slice [LANES];
  logic [SLOT_W-1:0]   lookup_slot [LANES];
  logic [ENTRY_W-1:0]  lookup_entry [LANES];

  // Access stage
  logic [LANES-1:0]    access_valid;
  logic [LANES-1:0]    access_fill;
  logic [LANES-1:0]    access_page;
  logic [1:0]          access_slice [LANES];
  logic [SLOT_W-1:0]   access_slot [LANES];
  logic [DEPTH_W-1:0]  access_depth [LANES];
  logic [7:0]          access_row [LANES];
  logic [31:0]         access_addr [LANES];
  logic [ENTRY_W-1:0]  access_entry [LANES];

  // Page answer stage
  logic [LANES-1:0]    answer_valid;
  logic [1:0]          answer_slice [LANES];
  logic [SLOT_W-1:0]   answer_slot [LANES];
  logic [ENTRY_W-1:0]  bank_data [LANES];

  logic [DEPTH_W-1:0]  depth [LANES][ROWS];
  logic [LANES-1:0]    access_open;
  logic [LANES-1:0]    memory_commit;
  logic [LANES-1:0]    access_commit;

  // Memory bookkeeping
  logic [63:0]         writes_out;
  logic [5:0]          write_sequence;
  logic                memory_read_out;
  logic [1:0]          memory_read_slice;
  logic [SLOT_W-1:0]   memory_read_slot;
  logic [1:0]          memory_read_lane;
  logic                held_valid;
  logic [ENTRY_W-1:0]  held_entry;
  logic                held_deliver;
  logic [LANES-1:0]    memory_request;
  logic [LANES-1:0]    memory_grant;
  logic                read_waiting;
  logic [1:0]          granted_slice;
  logic [SLOT_W-1:0]   granted_slot;
  logic                read_allowed;
  logic                write_allowed;

  for (genvar b = 0; b < LANES; b++) begin : lane
    logic [INDEX_W-1:0] lookup_index;
    logic [DEPTH_W-1:0] current;
    logic [DEPTH_W-1:0] used;
    logic [DEPTH_W-1:0] updated;
    logic [5:0]         memory_depth;
    logic [16:0]        offset;
    logic               stage_load;
    logic               access_load;
    logic               clear_here;
    logic [INDEX_W-1:0] clear_index;
    logic [INDEX_W-1:0] access_index;

    // First stage: take a request
    assign lane_open[b] = !lookup_valid[b] || access_open[b];
    assign stage_load = lane_valid[b] && lane_open[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        lookup_valid[b] <= 1'b0;
      end else if (lane_open[b]) begin
        lookup_valid[b] <= lane_valid[b];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_load) begin
        lookup_fill[b] <= lane_fill[b];
        lookup_slice[b] <= lane_slice[b];
        lookup_slot[b] <= lane_slot[b];
      end
    end

    logic lookup_clock;

    rtu_icg u_lookup_gate (
      .clk(clk),
      .enable(stage_load && !lane_fill[b]),
      .test_enable(scan_en),
      .gclk(lookup_clock)
    );

    logic [ENTRY_W-1:0] entry_q;

    always_ff @(posedge lookup_clock) begin
      entry_q <= lane_entry[b];
    end

    assign lookup_entry[b] = entry_q;

    // Depth read and the new depth
    assign lookup_index = INDEX_W'(lookup_slice[b] * LANE_RAYS) + INDEX_W'(lookup_slot[b][SLOT_W-1:2]);
    assign current = depth[b][lookup_index];
    assign used = lookup_fill[b] ? current - 1'b1 : current;
    assign updated = lookup_fill[b] ? current - 1'b1 : current + 1'b1;
    assign memory_depth = 6'(used - DEPTH_W'(PAGE_DEPTH));
    assign offset = {lookup_slice[b], 6'(lookup_slot[b]), memory_depth, 3'b000};

    // Second stage: bank access or memory hand-off
    assign access_open[b] = !access_valid[b] || access_page[b];
    assign access_load = lookup_valid[b] && access_open[b];
    assign access_commit[b] = access_valid[b] && (access_page[b] || memory_commit[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        access_valid[b] <= 1'b0;
      end else if (access_load) begin
        access_valid[b] <= 1'b1;
      end else if (access_commit[b]) begin
        access_valid[b] <= 1'b0;
      end
    end

    logic access_clock;

    rtu_icg u_access_gate (
      .clk(clk),
      .enable(access_load),
      .test_enable(scan_en),
      .gclk(access_clock)
    );

    logic               fill_q;
    logic               page_q;
    logic [1:0]         slice_q;
    logic [SLOT_W-1:0]  slot_q;
    logic [DEPTH_W-1:0] depth_q;
    logic [7:0]         row_q;
    logic [31:0]        addr_q;
    logic [ENTRY_W-1:0] access_entry_q;

    always_ff @(posedge access_clock) begin
      fill_q <= lookup_fill[b];
      page_q <= used < DEPTH_W'(PAGE_DEPTH);
      slice_q <= lookup_slice[b];
      slot_q <= lookup_slot[b];
      depth_q <= updated;
      row_q <= {lookup_slice[b], lookup_slot[b][SLOT_W-1:2], used[2:0]};
      addr_q <= stack_base + 32'(offset);
      access_entry_q <= lookup_entry[b];
    end

    assign access_fill[b] = fill_q;
    assign access_page[b] = page_q;
    assign access_slice[b] = slice_q;
    assign access_slot[b] = slot_q;
    assign access_depth[b] = depth_q;
    assign access_row[b] = row_q;
    assign access_addr[b] = addr_q;
    assign access_entry[b] = access_entry_q;

    // Page bank
    rtu_ram_256x64 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(access_valid[b] && access_page[b]),
      .write(!access_fill[b]),
      .address(access_row[b]),
      .write_data(access_entry[b]),
      .read_data(bank_data[b])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        answer_valid[b] <= 1'b0;
      end else begin
        answer_valid[b] <= access_valid[b] && access_page[b] && access_fill[b];
      end
    end

    always_ff @(posedge clk) begin
      answer_slice[b] <= access_slice[b];
      answer_slot[b] <= access_slot[b];
    end

    // Depth table, a completion clear wins over a write-back
    assign clear_here = clear_valid && clear_slot[1:0] == 2'(b);
    assign clear_index = INDEX_W'(clear_slice * LANE_RAYS) + INDEX_W'(clear_slot[SLOT_W-1:2]);
    assign access_index = INDEX_W'(access_slice[b] * LANE_RAYS) + INDEX_W'(access_slot[b][SLOT_W-1:2]);

    always_ff @(posedge clk) begin
      for (int i = 0; i < ROWS; i++) begin
        if (reset) begin
          depth[b][i] <= '0;
        end else if (clear_here && clear_index == INDEX_W'(i)) begin
          depth[b][i] <= '0;
        end else if (access_commit[b] && access_index == INDEX_W'(i)) begin
          depth[b][i] <= access_depth[b];
        end
      end
    end

    assign lane_lookup_valid[b] = lookup_valid[b];
    assign lane_lookup_ray[b] = {lookup_slice[b], lookup_slot[b]};
    assign lane_access_valid[b] = access_valid[b];
    assign lane_access_ray[b] = {access_slice[b], access_slot[b]};

    // Protocol checks
    always_ff @(posedge clk) begin
      if (!reset && lookup_valid[b] && access_open[b]) begin
        assert (!(lookup_fill[b] && current == '0));
        assert (lookup_fill[b] || current < DEPTH_W'(PAGE_DEPTH + MEM_DEPTH));
      end
    end
  end

  // Fills in the lanes per slice
  always_comb begin
    fill_busy = '0;
    for (int b = 0; b < LANES; b++) begin
      if (lookup_valid[b] && lookup_fill[b]) begin
        fill_busy[lookup_slice[b]] = 1'b1;
      end
      if (access_valid[b] && access_fill[b]) begin
        fill_busy[access_slice[b]] = 1'b1;
      end
      if (answer_valid[b]) begin
        fill_busy[answer_slice[b]] = 1'b1;
      end
    end
  end

  // Memory requests, one lane at a time
  always_comb begin
    read_waiting = 1'b0;
    for (int b = 0; b < LANES; b++) begin
      if (access_valid[b] && !access_page[b] && access_fill[b]) begin
        read_waiting = 1'b1;
      end
    end
  end

  // A waiting read blocks new writes so that the outstanding writes can drain.
  // A write waits while its sequence tag is still out, so no two writes in flight share a tag.
  assign read_allowed = writes_out == '0 && !memory_read_out;
  assign write_allowed = !writes_out[write_sequence] && !read_waiting;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      memory_request[b] = access_valid[b] && !access_page[b]
                       && (access_fill[b] ? read_allowed : write_allowed);
    end
  end

  top_round_robin #(
    .COUNT(LANES)
  ) u_memory_turn (
    .clk(clk),
    .reset(reset),
    .request(memory_request),
    .advance(stack_ready),
    .grant(memory_grant)
  );

  assign memory_commit = stack_ready ? memory_grant : '0;
  assign stack_valid = memory_request != '0;

  always_comb begin
    stack_write = 1'b0;
    stack_addr = '0;
    stack_entry = '0;
    stack_tag = '0;
    granted_slice = 2'd0;
    granted_slot = '0;
    for (int b = 0; b < LANES; b++) begin
      if (memory_grant[b]) begin
        granted_slice = access_slice[b];
        granted_slot = access_slot[b];
        stack_write = !access_fill[b];
        stack_addr = access_addr[b];
        stack_entry = access_entry[b];
        stack_tag = access_fill[b] ? {2'b11, 6'(access_slot[b])} : {2'b10, write_sequence};
      end
    end
  end

  // Outstanding writes by sequence tag
  always_ff @(posedge clk) begin
    if (reset) begin
      writes_out <= '0;
      write_sequence <= '0;
    end else begin
      if (stack_valid && stack_ready && stack_write) begin
        write_sequence <= write_sequence + 1'b1;
        writes_out[write_sequence] <= 1'b1;
      end
      if (memory_write_ack) begin
        writes_out[memory_ack_tag] <= 1'b0;
      end
    end
  end

  // Memory fill
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_read_out <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (stack_valid && stack_ready && !stack_write) begin
        memory_read_out <= 1'b1;
      end else if (held_deliver) begin
        memory_read_out <= 1'b0;
      end
      if (memory_read_valid) begin
        held_valid <= 1'b1;
      end else if (held_deliver) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stack_valid && stack_ready && !stack_write) begin
      memory_read_slice <= granted_slice;
      memory_read_slot <= granted_slot;
      memory_read_lane <= stack_addr[4:3];
    end
  end

  logic held_clock;

  rtu_icg u_held_gate (
    .clk(clk),
    .enable(memory_read_valid),
    .test_enable(scan_en),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_entry <= memory_read_data[memory_read_lane * ENTRY_W +: ENTRY_W];
  end

  // Fill answers, a page answer goes first
  logic [SLICES-1:0] page_answer;
  logic [SPILL_W-1:0] page_data [SLICES];

  always_comb begin
    page_answer = '0;
    for (int s = 0; s < SLICES; s++) begin
      page_data[s] = '0;
      for (int b = 0; b < LANES; b++) begin
        if (answer_valid[b] && answer_slice[b] == 2'(s)) begin
          page_answer[s] = 1'b1;
          page_data[s] = {answer_slot[b], bank_data[b]};
        end
      end
    end
  end

  assign held_deliver = held_valid && !page_answer[memory_read_slice];

  for (genvar s = 0; s < SLICES; s++) begin : answer
    logic load;
    logic held_here;
    logic answer_clock;

    assign held_here = held_deliver && memory_read_slice == 2'(s);
    assign load = page_answer[s] || held_here;

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_valid[s] <= 1'b0;
      end else begin
        fill_valid[s] <= load;
      end
    end

    rtu_icg u_answer_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(answer_clock)
    );

    logic [SPILL_W-1:0] data_q;

    always_ff @(posedge answer_clock) begin
      data_q <= page_answer[s] ? page_data[s] : {memory_read_slot, held_entry};
    end

    assign fill_data[s] = data_q;
  end

endmodule
