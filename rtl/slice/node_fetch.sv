// Node cache lookup, miss table and line fill
//
// Stage 1 muxes the picked ray's node address out of the node registers and
// reads the set's tags. Stage 2 compares the four ways and on a hit reads
// beat 0, and stage 3 reads beat 1 while beat 0 goes to the box interface. A
// miss joins the miss-table entry for its line or takes a free entry and a
// victim way, and the ray sleeps until both beats of the line are written.
// A new node address also reads the tags in a cycle the pick leaves free, so
// most misses are found before the ray turns ready and cost no issue slot.
module node_fetch
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [31:0]       cfg_root,
  input  logic              cfg_invalidate,
  output logic              cfg_miss,

  // New rays start at the root
  input  logic              intake_valid,
  input  logic [SLOT_W-1:0] intake_slot,

  // Next node address from the stack turn
  input  logic              address_valid,
  input  logic [SLOT_W-1:0] address_slot,
  input  logic [31:0]       address,
  input  logic              address_visit,
  output logic              address_wait,

  // Node register reads
  input  logic [SLOT_W-1:0] word_slot,
  output logic [31:0]       word,
  input  logic [SLOT_W-1:0] leaf_slot,
  output logic [31:0]       leaf_address,

  // Scheduler
  input  logic              pick_valid,
  input  logic [SLOT_W-1:0] pick_slot,
  input  logic              advance,
  output logic              hold_pick,
  output logic [RAYS-1:0]   ready_set,

  // Ray-state reads for the request beats
  output logic              ray_read,
  output logic [SLOT_W-1:0] ray_read_slot,
  output logic              lookup_next,
  output logic              beat_hold,
  output logic              lookup_miss,
  output logic [SLOT_W-1:0] lookup_slot,

  // Request beats
  output logic              beat_valid,
  output logic              beat_index,
  output logic [SLOT_W-1:0] beat_slot,
  output logic              beat_root,
  output logic [255:0]      beat_data,

  // Line fill
  output logic              miss_req_valid,
  input  logic              miss_req_ready,
  output logic [29:0]       miss_req_data,
  input  logic              miss_rsp_valid,
  output logic              miss_rsp_ready,
  input  logic [260:0]      miss_rsp_data
);

  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int LINE_W = 26;
  localparam int TAG_W = 21;

  // Node registers: the next node address until the visit reads beat 0, then
  // the node's child word until the stack turn
  logic [RAYS-1:0][31:0] node_word;
  logic [RAYS-1:0]       at_root;
  logic                  stage3_valid;
  logic [SLOT_W-1:0]     stage3_slot;
  logic [255:0]          data_read;

  for (genvar ray = 0; ray < RAYS; ray++) begin : g_node
    logic write_address;
    logic write_word;
    logic node_clock;

    assign write_address = address_valid && address_slot == SLOT_W'(ray);
    assign write_word = stage3_valid && advance && stage3_slot == SLOT_W'(ray);

    rtu_icg u_gate (
      .clk(clk),
      .enable(write_address || write_word),
      .test_enable(scan_en),
      .gclk(node_clock)
    );

    logic [31:0] value;

    always_ff @(posedge node_clock) begin
      value <= write_address ? address : data_read[31:0];
    end

    assign node_word[ray] = value;
  end

  always_ff @(posedge clk) begin
    for (int ray = 0; ray < RAYS; ray++) begin
      if (intake_valid && intake_slot == SLOT_W'(ray)) begin
        at_root[ray] <= 1'b1;
      end else if (stage3_valid && advance && stage3_slot == SLOT_W'(ray)) begin
        at_root[ray] <= 1'b0;
      end
    end
  end

  assign word = node_word[word_slot];
  assign leaf_address = node_word[leaf_slot];

  // Stage 1: payload mux and tag read
  logic [LINE_W-1:0] pick_line;
  logic [4:0]        pick_set;
  logic              tag_read;
  logic              probe_fire;
  logic [SLOT_W-1:0] probe_slot;
  logic [LINE_W-1:0] probe_line;
  logic              tag_enable;
  logic [4:0]        tag_address;

  logic              tag_reread;
  logic              stage2_valid;
  logic [LINE_W-1:0] stage2_line;

  assign pick_line = at_root[pick_slot] ? cfg_root[31:6] : node_word[pick_slot][31:6];
  assign pick_set = pick_line[4:0];
  assign tag_read = pick_valid && advance;

  // A lookup held in stage 2 reads its set's tags again in every stalled
  // cycle. A fill can complete during the stall, and its way must not be
  // compared as valid against the tag read before the fill wrote it (an
  // unwritten or evicted tag).
  assign tag_reread = stage2_valid && !advance;
  assign tag_enable = tag_read || probe_fire || tag_reread;
  assign tag_address = tag_read ? pick_set : probe_fire ? probe_line[4:0] : stage2_line[4:0];

  logic [45:0] tag_low;
  logic [45:0] tag_high;
  logic        tag_write;
  logic [4:0]  tag_write_set;
  logic        tag_write_high;
  logic [45:0] tag_write_data;
  logic [45:0] tag_write_mask;

  rtu_regfile_32x46 u_tags_low (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(tag_write && !tag_write_high),
    .write_address(tag_write_set),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask),
    .read_enable(tag_enable),
    .read_address(tag_address),
    .read_data(tag_low)
  );

  rtu_regfile_32x46 u_tags_high (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(tag_write && tag_write_high),
    .write_address(tag_write_set),
    .write_data(tag_write_data),
    .write_mask(tag_write_mask),
    .read_enable(tag_enable),
    .read_address(tag_address),
    .read_data(tag_high)
  );

  logic              stage2_probe;
  logic [SLOT_W-1:0] stage2_slot;
  logic              stage2_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_probe <= 1'b0;
    end else begin
      stage2_probe <= probe_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read) begin
      stage2_slot <= pick_slot;
      stage2_line <= pick_line;
      stage2_root <= at_root[pick_slot];
    end else if (probe_fire) begin
      stage2_slot <= probe_slot;
      stage2_line <= probe_line;
      stage2_root <= 1'b0;
    end
  end

  // Stage 2: tag compare
  logic [SETS-1:0][WAYS-1:0] line_valid;
  logic [4:0]                stage2_set;
  logic [TAG_W-1:0]          stage2_tag;
  logic [WAYS-1:0][22:0]     way_tag;
  logic [WAYS-1:0]           way_match;
  logic                      lookup_hit;
  logic [1:0]                hit_way;

  assign stage2_set = stage2_line[4:0];
  assign stage2_tag = stage2_line[LINE_W-1:5];
  assign way_tag[0] = tag_low[22:0];
  assign way_tag[1] = tag_low[45:23];
  assign way_tag[2] = tag_high[22:0];
  assign way_tag[3] = tag_high[45:23];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_match[way] = line_valid[stage2_set][way] && way_tag[way][TAG_W-1:0] == stage2_tag;
    end
  end

  assign lookup_hit = way_match != '0;
  assign hit_way = {way_match[3] || way_match[2], way_match[3] || way_match[1]};

  always_ff @(posedge clk) begin
    if (!rst && (stage2_valid || stage2_probe)) begin
      assert ((way_match & (way_match - 4'd1)) == 4'd0);
    end
    if (!rst) begin
      assert (!(stage2_valid && stage2_probe));
    end
  end

  logic beat0_read;
  logic lookup_done;

  assign lookup_done = stage2_valid && advance;
  assign beat0_read = lookup_done && lookup_hit;
  assign ray_read = beat0_read;
  assign ray_read_slot = stage2_slot;
  assign lookup_next = (pick_valid && advance) || (stage2_valid && !advance);
  assign lookup_miss = (lookup_done || stage2_probe) && !lookup_hit;
  assign lookup_slot = stage2_slot;

  // Miss table
  logic [MISS_ENTRIES-1:0]             entry_valid;
  logic [MISS_ENTRIES-1:0][LINE_W-1:0] entry_line;
  logic [MISS_ENTRIES-1:0][1:0]        entry_way;
  logic [MISS_ENTRIES-1:0]             entry_requested;
  logic [MISS_ENTRIES-1:0][1:0]        entry_beats;
  logic [MISS_ENTRIES-1:0]             entry_done;

  logic [MISS_ENTRIES-1:0] line_match;
  logic [WAYS-1:0]         way_busy;

  always_comb begin
    way_busy = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      line_match[entry] = entry_valid[entry] && entry_line[entry] == stage2_line;
      if (entry_valid[entry] && entry_line[entry][4:0] == stage2_set) begin
        way_busy[entry_way[entry]] = 1'b1;
      end
    end
  end

  // A next node whose line is already being filled waits for that fill at
  // once, so the ray does not spend an issue slot on a lookup that must miss
  logic [MISS_ENTRIES-1:0] early_match;
  logic [3:0]              early_entry;

  always_comb begin
    early_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      early_match[entry] = entry_valid[entry] && !entry_done[entry] && entry_line[entry] == address[31:6];
      if (early_match[entry]) begin
        early_entry = 4'(entry);
      end
    end
  end

  assign address_wait = address_valid && address_visit && early_match != '0;

  // Probe: a new node address reads the tags in a cycle that the pick leaves
  // free, so a miss is found without an issue slot. An address that meets a
  // busy tag port waits one cycle in a register, and if the port is busy
  // again its ray turns ready without a probe and is looked up at the pick.
  logic              probe_new;
  logic              probe_free;
  logic              held_valid;
  logic [SLOT_W-1:0] held_slot;
  logic [LINE_W-1:0] held_line;
  logic              held_load;
  logic              held_skip;

  assign probe_new = address_valid && address_visit && !address_wait;
  assign probe_free = advance && !pick_valid;
  assign probe_fire = probe_free && (held_valid || probe_new);
  assign probe_slot = held_valid ? held_slot : address_slot;
  assign probe_line = held_valid ? held_line : address[31:6];
  assign held_load = probe_new && (held_valid || !probe_free);
  assign held_skip = held_valid && !probe_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_slot <= address_slot;
      held_line <= address[31:6];
    end
  end

  // Victim: the first invalid way that no fill holds, else the pseudo-LRU way.
  // A filled way stays fresh until a lookup hits it and is not a victim while
  // fresh, so rays retrying on a full set cannot evict a line before a ray
  // woken by its fill has read it. That keeps a full set from livelocking.
  logic [SETS-1:0][WAYS-1:0] line_fresh;
  logic [SETS-1:0][2:0]      lru;
  logic [2:0]                set_lru;
  logic [1:0]                lru_way;
  logic [WAYS-1:0]           open_way;
  logic                      victim_found;
  logic [1:0]                victim_way;

  assign set_lru = lru[stage2_set];
  assign lru_way = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};
  assign open_way = ~line_valid[stage2_set] & ~way_busy;

  always_comb begin
    victim_found = 1'b0;
    victim_way = lru_way;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (open_way[way]) begin
        victim_found = 1'b1;
        victim_way = 2'(way);
      end
    end
    if (!victim_found && !way_busy[lru_way] && !line_fresh[stage2_set][lru_way]) begin
      victim_found = 1'b1;
    end
  end

  logic                    free_found;
  logic [3:0]              free_entry;
  logic [3:0]              match_entry;
  logic                    merge;
  logic                    allocate;
  logic                    retry;

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    match_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_found = 1'b1;
        free_entry = 4'(entry);
      end
      if (line_match[entry]) begin
        match_entry = 4'(entry);
      end
    end
  end

  // A line whose fill ends this cycle is retried, since its wake-up is already out
  assign merge = lookup_miss && (line_match & ~entry_done) != '0;
  assign allocate = lookup_miss && line_match == '0 && free_found && victim_found;
  assign retry = lookup_miss && !merge && !allocate;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_miss <= 1'b0;
    end else begin
      cfg_miss <= allocate;
    end
  end

  // Fill beat register
  logic         fill_valid;
  logic [3:0]   fill_entry;
  logic         fill_beat;
  logic [255:0] fill_data;
  logic         fill_write;
  logic         fill_take;
  logic         fill_clock;
  logic         stage4_valid;
  logic         tag_collision;

  assign fill_take = miss_rsp_valid && miss_rsp_ready;

  rtu_icg u_fill_gate (
    .clk(clk),
    .enable(fill_take),
    .test_enable(scan_en),
    .gclk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_entry <= miss_rsp_data[260:257];
    fill_beat <= miss_rsp_data[256];
    fill_data <= miss_rsp_data[255:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      miss_rsp_ready <= 1'b0;
    end else begin
      fill_valid <= fill_take || (fill_valid && !fill_write);
      miss_rsp_ready <= !(fill_take || (fill_valid && !fill_write));
    end
  end

  // A fill beat waits for a cycle in which no visit reads or holds the data
  // macros. We hold the pick only in a cycle whose pick would take the next
  // free macro cycle, so a beat costs one issue cycle. A beat that still waits
  // after three cycles (port stalls) holds every pick until it is written.
  logic       data_busy;
  logic [1:0] fill_wait;

  assign data_busy = beat0_read || stage3_valid || (stage4_valid && !advance);
  assign fill_write = fill_valid && !data_busy && !tag_collision;
  assign hold_pick = fill_valid && (stage2_valid || fill_wait == 2'd3);

  always_ff @(posedge clk) begin
    if (rst || !fill_valid || fill_write) begin
      fill_wait <= 2'd0;
    end else if (fill_wait != 2'd3) begin
      fill_wait <= fill_wait + 2'd1;
    end
  end

  logic [1:0]  fill_way;
  logic [4:0]  fill_set;
  logic        fill_last;

  assign fill_way = entry_way[fill_entry];
  assign fill_set = entry_line[fill_entry][4:0];
  assign fill_last = entry_beats[fill_entry][!fill_beat];

  // The last beat, which writes the tag, waits while a pick, probe or reread
  // may read its set, because the macro gives undefined data for both ways of
  // a row read at the edge that writes it. A new address counts even when it
  // joins a fill instead of probing, to keep the miss-table compare off this path.
  logic probe_candidate;

  assign probe_candidate = held_valid || (address_valid && address_visit);
  assign tag_collision = fill_last && ((tag_read && pick_set == fill_set)
                                       || (probe_free && probe_candidate && probe_line[4:0] == fill_set)
                                       || (tag_reread && stage2_set == fill_set));

  // The tag is written with the last beat, and the way turns valid one cycle later
  assign tag_write = fill_write && fill_last;
  assign tag_write_set = fill_set;
  assign tag_write_high = fill_way[1];
  assign tag_write_data = {2'b00, entry_line[fill_entry][LINE_W-1:5], 2'b00, entry_line[fill_entry][LINE_W-1:5]};
  assign tag_write_mask = fill_way[0] ? {23'h7fffff, 23'h000000} : {23'h000000, 23'h7fffff};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tag_write && tag_enable && tag_address == tag_write_set));
    end
  end

  // Completed entry
  logic       complete;
  logic [3:0] complete_entry;

  always_comb begin
    complete = 1'b0;
    complete_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_done[entry]) begin
        complete = 1'b1;
        complete_entry = 4'(entry);
      end
    end
  end

  // Miss request register
  logic       request_found;
  logic [3:0] request_entry;
  logic       request_load;

  always_comb begin
    request_found = 1'b0;
    request_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_valid[entry] && !entry_requested[entry]) begin
        request_found = 1'b1;
        request_entry = 4'(entry);
      end
    end
  end

  assign request_load = request_found && (!miss_req_valid || miss_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_req_valid <= 1'b0;
    end else if (!miss_req_valid || miss_req_ready) begin
      miss_req_valid <= request_found;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      miss_req_data <= {request_entry, entry_line[request_entry]};
    end
  end

  // Miss table entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_done <= '0;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (allocate && free_entry == 4'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (complete && complete_entry == 4'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
        entry_done[entry] <= tag_write && fill_entry == 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (allocate && free_entry == 4'(entry)) begin
        entry_line[entry] <= stage2_line;
        entry_way[entry] <= victim_way;
        entry_requested[entry] <= 1'b0;
        entry_beats[entry] <= 2'b00;
      end else begin
        if (request_load && request_entry == 4'(entry)) begin
          entry_requested[entry] <= 1'b1;
        end
        if (fill_write && fill_entry == 4'(entry)) begin
          entry_beats[entry][fill_beat] <= 1'b1;
        end
      end
    end
  end

  // Valid, fresh and pseudo-LRU bits
  //
  // A lookup updates them one cycle late, off the compare path. A probe can
  // follow a lookup in the next cycle and still see the victim of an
  // allocation as valid. That is harmless, because the victim's data stays in
  // place until the fill writes it, and the miss table keeps its way busy.
  logic       touch;
  logic       touch_clear;
  logic [4:0] touch_set;
  logic [1:0] touch_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      touch <= 1'b0;
      touch_clear <= 1'b0;
    end else begin
      touch <= beat0_read || allocate;
      touch_clear <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_read || allocate) begin
      touch_set <= stage2_set;
      touch_way <= beat0_read ? hit_way : victim_way;
    end
  end

  // The invalidate is registered first, since it reaches every valid bit
  logic invalidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= cfg_invalidate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      line_valid <= '0;
      line_fresh <= '0;
      lru <= '0;
    end else begin
      if (touch_clear) begin
        line_valid[touch_set][touch_way] <= 1'b0;
      end
      if (touch && !touch_clear) begin
        line_fresh[touch_set][touch_way] <= 1'b0;
      end
      if (complete) begin
        line_valid[entry_line[complete_entry][4:0]][entry_way[complete_entry]] <= 1'b1;
        line_fresh[entry_line[complete_entry][4:0]][entry_way[complete_entry]] <= 1'b1;
      end
      if (touch) begin
        lru[touch_set][0] <= !touch_way[1];
        if (touch_way[1]) begin
          lru[touch_set][2] <= !touch_way[0];
        end else begin
          lru[touch_set][1] <= !touch_way[0];
        end
      end
    end
  end

  // Rays waiting for a line
  logic [RAYS-1:0]      waiting;
  logic [RAYS-1:0][3:0] wait_entry;
  logic [RAYS-1:0]      wake;

  always_comb begin
    for (int ray = 0; ray < RAYS; ray++) begin
      wake[ray] = complete && waiting[ray] && wait_entry[ray] == complete_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      for (int ray = 0; ray < RAYS; ray++) begin
        if ((merge || allocate) && stage2_slot == SLOT_W'(ray)) begin
          waiting[ray] <= 1'b1;
        end else if (address_wait && address_slot == SLOT_W'(ray)) begin
          waiting[ray] <= 1'b1;
        end else if (wake[ray]) begin
          waiting[ray] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ray = 0; ray < RAYS; ray++) begin
      if ((merge || allocate) && stage2_slot == SLOT_W'(ray)) begin
        wait_entry[ray] <= merge ? match_entry : free_entry;
      end else if (address_wait && address_slot == SLOT_W'(ray)) begin
        wait_entry[ray] <= early_entry;
      end
    end
  end

  // A retried ray parks until the valid, fresh, LRU or miss-table state can
  // have changed, which only a completion, a touch or an invalidate does. The
  // oldest rays would otherwise retry in every issue slot and starve the rays
  // that must hit a fresh way before it can be evicted.
  logic            resume;
  logic [RAYS-1:0] parked;

  assign resume = complete || touch || invalidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      parked <= '0;
    end else begin
      for (int ray = 0; ray < RAYS; ray++) begin
        if (retry && !resume && stage2_slot == SLOT_W'(ray)) begin
          parked[ray] <= 1'b1;
        end else if (resume) begin
          parked[ray] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    ready_set = wake;
    if (resume) begin
      ready_set = ready_set | parked;
    end
    if ((retry && resume) || (stage2_probe && lookup_hit)) begin
      ready_set[stage2_slot] = 1'b1;
    end
    if (held_skip) begin
      ready_set[held_slot] = 1'b1;
    end
  end

  // Data macros: a row is {set, way, beat}
  logic              stage3_root;
  logic [4:0]        stage3_set;
  logic [1:0]        stage3_way;
  logic              beat1_read;
  logic              data_enable;
  logic [7:0]        data_address;

  assign beat1_read = stage3_valid && advance;
  assign data_enable = beat0_read || beat1_read || fill_write;

  always_comb begin
    if (beat0_read) begin
      data_address = {stage2_set, hit_way, 1'b0};
    end else if (beat1_read) begin
      data_address = {stage3_set, stage3_way, 1'b1};
    end else begin
      data_address = {fill_set, fill_way, fill_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat0_read && beat1_read));
      assert (!(fill_write && (beat0_read || beat1_read)));
    end
  end

  rtu_ram_256x128 u_data_low (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable),
    .write(fill_write),
    .address(data_address),
    .write_data(fill_data[127:0]),
    .read_data(data_read[127:0])
  );

  rtu_ram_256x128 u_data_high (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable),
    .write(fill_write),
    .address(data_address),
    .write_data(fill_data[255:128]),
    .read_data(data_read[255:128])
  );

  // Stage 3: beat 0 out, beat 1 read
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid && lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_read) begin
      stage3_slot <= stage2_slot;
      stage3_root <= stage2_root;
      stage3_set <= stage2_set;
      stage3_way <= hit_way;
    end
  end

  // Stage 4: beat 1 out
  logic [SLOT_W-1:0] stage4_slot;
  logic              stage4_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat1_read) begin
      stage4_slot <= stage3_slot;
      stage4_root <= stage3_root;
    end
  end

  assign beat_valid = stage3_valid || stage4_valid;
  assign beat_index = stage4_valid;
  assign beat_slot = stage4_valid ? stage4_slot : stage3_slot;
  assign beat_root = stage4_valid ? stage4_root : stage3_root;
  assign beat_data = data_read;
  assign beat_hold = stage3_valid && !advance;

endmodule
