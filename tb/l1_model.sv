// L1 model: node image, stack area, random latency and answers out of order
`timescale 1ns / 1ps
module l1_model
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  stack_base,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [31:0]  req_addr,
  input  logic [31:0]  req_be,
  input  logic [7:0]   req_tag,
  input  logic [255:0] req_wdata,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_tag,
  output logic [255:0] rsp_data
);

  localparam longint STACK_BYTES = 256 * 64 * 8;

  typedef struct {
    logic [7:0]   tag;
    logic [255:0] data;
    longint       due;
    bit           write;
    bit           stack_read;
    bit           held;
  } response_t;

  typedef struct packed {
    bit           write;
    logic [31:0]  addr;
    logic [31:0]  be;
    logic [7:0]   tag;
    logic [255:0] wdata;
  } request_t;

  response_t    waiting [$];
  logic [255:0] stack_memory [logic [31:0]];
  logic [3:0]   stack_written [logic [31:0]];
  bit           tag_busy [256];
  logic [31:0]  line_of_entry [64];
  int           entry_requests [64];
  int           entry_answers [64];
  int           writes_open;
  int           stack_reads_open;
  int           stall;
  bit           reset_seen;
  bit           last_valid;
  bit           last_ready;
  request_t     last_request;
  request_t     request;
  int           chosen;
  logic [5:0]   write_sequence;
  int           line_reads;
  int           line_reads_epoch;
  int           node_reads_open;
  int           stack_writes;
  int           stack_reads;
  int           outstanding;
  int           same_set_pairs;
  int           open_lines [4];
  int           open_lines_max [4];
  logic [31:0]  recent_line [4];
  longint       recent_cycle [4];
  request_t     open_write [64];
  longint       write_issue [64];
  bit           write_pending [64];
  longint       writes_issued;
  int           held_writes;
  int           writes_out_of_order;
  int           sequence_blocked;
  int           stack_read_number;
  bit           write_held [64];
  longint       last_held_ack;
  int           log_number [$];
  int           log_depth [$];
  longint       log_cycle [$];
  longint       log_read_cycle [$];

  int           reset_edges;
  int           fall_edges;

  // The unit leaves reset on the second edge after rst_n rises, and so do the models
  always @(negedge rst_n) begin
    reset_seen = 1;
    reset_edges = 0;
    fall_edges = 0;
  end

  // Oldest due entry or a random one, so nothing waits for long
  function automatic int pick_due();
    int due [$];
    foreach (waiting[i]) if (waiting[i].due <= cycle) due.push_back(i);
    if (due.size() == 0) return -1;
    if (chance(50)) return due[0];
    return due[random_range(0, due.size() - 1)];
  endfunction

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_tag = '0;
    rsp_data = '0;
    stall = 0;
    last_valid = 0;
    line_reads = 0;
    same_set_pairs = 0;
    foreach (recent_cycle[i]) recent_cycle[i] = -100;
    stack_writes = 0;
    stack_reads = 0;
    writes_issued = 0;
    held_writes = 0;
    writes_out_of_order = 0;
    sequence_blocked = 0;
    last_held_ack = -1;
    foreach (open_lines_max[i]) open_lines_max[i] = 0;
    clear();
  end

  function automatic void clear();
    waiting.delete();
    foreach (tag_busy[i]) tag_busy[i] = 0;
    foreach (entry_requests[i]) entry_requests[i] = 0;
    foreach (entry_answers[i]) entry_answers[i] = 0;
    writes_open = 0;
    stack_reads_open = 0;
    write_sequence = '0;
    foreach (write_pending[i]) write_pending[i] = 0;
    foreach (write_held[i]) write_held[i] = 0;
    stack_read_number = -1;
    outstanding = 0;
    line_reads_epoch = 0;
    node_reads_open = 0;
    foreach (open_lines[i]) open_lines[i] = 0;
  endfunction

  function automatic logic [255:0] node_beat(logic [31:0] addr);
    logic [31:0] line;
    line = {addr[31:6], 6'd0};
    if (!node_at.exists({frame[0], line}))
      fail($sformatf("node read of 0x%08h, where the image holds no node", addr));
    return addr[5] ? node_file[node_at[{frame[0], line}]][511:256]
                   : node_file[node_at[{frame[0], line}]][255:0];
  endfunction

  function automatic void take(request_t r);
    response_t   answer;
    logic [31:0] offset;
    logic [31:0] lane_be;
    int          entry;
    int          depth;
    if (r.addr[4:0] != 0) fail($sformatf("L1 request address 0x%08h not beat aligned", r.addr));
    if (tag_busy[r.tag]) fail($sformatf("L1 tag 0x%02h used twice while outstanding", r.tag));
    answer.tag = r.tag;
    answer.write = r.write;
    answer.stack_read = 0;
    answer.held = 0;
    answer.due = cycle + longint'(random_range(l1_latency_min, l1_latency_max));
    answer.data = {8{random32()}};
    if (!r.write && r.tag[7] == 1'b0) begin
      // Node line, beat 0 first
      if (r.be != '1) fail("node read without every byte enable");
      if (r.tag[0] != r.addr[5])
        fail($sformatf("node read tag 0x%02h names beat %0d of address 0x%08h", r.tag, r.tag[0],
                       r.addr));
      entry = int'(r.tag[6:1]);
      if (!r.tag[0]) begin
        if (entry_requests[entry] != 0)
          fail($sformatf("miss entry %0d of slice %0d reads a line while its last is open",
                         entry % 16, entry / 16));
        for (int other = 0; other < 64; other++) begin
          if (other / 16 == entry / 16 && entry_requests[other] != 0
              && line_of_entry[other] == {r.addr[31:6], 6'd0})
            fail($sformatf("slice %0d reads line 0x%08h twice (entries %0d and %0d)", entry / 16,
                           r.addr, other % 16, entry % 16));
        end
        // Two lines of one set missed close together in one slice
        if (cycle - recent_cycle[entry / 16] <= 4 && recent_line[entry / 16][10:6] == r.addr[10:6]
            && recent_line[entry / 16] != {r.addr[31:6], 6'd0})
          same_set_pairs++;
        recent_line[entry / 16] = {r.addr[31:6], 6'd0};
        recent_cycle[entry / 16] = cycle;
        line_of_entry[entry] = {r.addr[31:6], 6'd0};
        entry_requests[entry] = 1;
        open_lines[entry / 16]++;
        if (open_lines[entry / 16] > open_lines_max[entry / 16])
          open_lines_max[entry / 16] = open_lines[entry / 16];
        line_reads++;
        line_reads_epoch++;
      end else begin
        if (entry_requests[entry] != 1 || line_of_entry[entry] != {r.addr[31:6], 6'd0})
          fail($sformatf("node beat 1 of 0x%08h without its beat 0 (tag 0x%02h)", r.addr, r.tag));
        entry_requests[entry] = 2;
      end
      answer.data = node_beat(r.addr);
      node_reads_open++;
    end else begin
      // Stack entries
      offset = r.addr - stack_base;
      if (longint'(offset) >= STACK_BYTES)
        fail($sformatf("stack access of 0x%08h outside the area at 0x%08h", r.addr, stack_base));
      if (r.write) begin
        if (r.tag[7:6] != 2'b10 || r.tag[5:0] != write_sequence)
          fail($sformatf("stack write tag 0x%02h, expected sequence %0d", r.tag, write_sequence));
        write_sequence++;
        lane_be = '0;
        for (int lane = 0; lane < 4; lane++)
          if (r.be == (32'hFF << (8 * lane))) begin
            lane_be = r.be;
            depth = int'(offset[8:5]) * 4 + lane;
          end
        if (lane_be == 0) fail($sformatf("stack write byte enables 0x%08h are not one lane", r.be));
        open_write[r.tag[5:0]] = r;
        write_issue[r.tag[5:0]] = writes_issued++;
        write_pending[r.tag[5:0]] = 1;
        write_held[r.tag[5:0]] = 0;
        if (l1_hold_writes > 0 && (l1_hold_depth < 0 || depth == l1_hold_depth)
            && (l1_hold_number < 0 || int'(offset[16:9]) == l1_hold_number)) begin
          answer.due = cycle + longint'(l1_hold_cycles);
          answer.held = 1;
          l1_hold_writes--;
          held_writes++;
          write_held[r.tag[5:0]] = 1;
        end
        log_number.push_back(int'(offset[16:9]));
        log_depth.push_back(depth);
        log_cycle.push_back(cycle);
        memory_write_seen(int'(offset[16:9]), depth);
        writes_open++;
        stack_writes++;
      end else begin
        if (r.tag[7:6] != 2'b11) fail($sformatf("read tag 0x%02h of no kind", r.tag));
        if (r.be != '1) fail("stack read without every byte enable");
        if (writes_open != 0)
          fail($sformatf("stack read of 0x%08h while %0d stack writes are not acknowledged",
                         r.addr, writes_open));
        if (stack_reads_open != 0) fail("second stack read while one is outstanding");
        if (!stack_memory.exists(r.addr))
          fail($sformatf("stack read of 0x%08h, which was never written", r.addr));
        answer.data = stack_memory[r.addr];
        answer.stack_read = 1;
        answer.due += longint'(l1_read_delay);
        stack_read_number = int'(offset[16:9]);
        log_read_cycle.push_back(cycle);
        stack_reads_open++;
        stack_reads++;
      end
    end
    tag_busy[r.tag] = 1;
    outstanding++;
    waiting.push_back(answer);
  endfunction

  function automatic void store(int number);
    request_t r;
    r = open_write[number];
    if (!stack_memory.exists(r.addr)) begin
      stack_memory[r.addr] = '0;
      stack_written[r.addr] = '0;
    end
    for (int b = 0; b < 32; b++)
      if (r.be[b]) stack_memory[r.addr][8 * b +: 8] = r.wdata[8 * b +: 8];
    for (int lane = 0; lane < 4; lane++)
      if (r.be[8 * lane]) stack_written[r.addr][lane] = 1'b1;
    write_pending[number] = 0;
  endfunction

  // A write is done when it is acknowledged, and an acknowledgement that overtakes an
  // older write to the same beat does that write first, so writes to one address keep
  // their issue order as the interface requires of the L1.
  function automatic void complete_write(int number);
    int older;
    if (!write_pending[number]) return;
    forever begin
      older = -1;
      for (int other = 0; other < 64; other++)
        if (write_pending[other] && other != number
            && open_write[other].addr == open_write[number].addr
            && write_issue[other] < write_issue[number]
            && (older < 0 || write_issue[other] < write_issue[older]))
          older = other;
      if (older < 0) break;
      store(older);
      writes_out_of_order++;
    end
    store(number);
  endfunction

  function automatic void answered(logic [7:0] tag, bit write, bit stack_read);
    tag_busy[tag] = 0;
    outstanding--;
    if (write) begin
      complete_write(int'(tag[5:0]));
      writes_open--;
      if (write_held[tag[5:0]]) begin
        write_held[tag[5:0]] = 0;
        last_held_ack = cycle;
      end
    end
    if (stack_read) begin
      stack_reads_open--;
      stack_read_number = -1;
    end
    if (!write && tag[7] == 1'b0) begin
      int entry;
      node_reads_open--;
      entry = int'(tag[6:1]);
      entry_answers[entry]++;
      if (entry_answers[entry] == 2) begin
        entry_requests[entry] = 0;
        entry_answers[entry] = 0;
        open_lines[entry / 16]--;
      end
    end
  endfunction

  // Stack writes of rays that held one ray number in turn. Each ray writes memory depths
  // 0 to count - 1 at STACK_BASE + (number * 64 + depth) * 8, once each and from depth 0,
  // and the cycle of the last write is returned.
  function automatic longint check_ray_writes(int number, int count, string what);
    bit     seen [64];
    longint last;
    last = -1;
    if (log_number.size() < count)
      fail($sformatf("%s: %0d stack writes, expected %0d", what, log_number.size(), count));
    foreach (seen[m]) seen[m] = 0;
    for (int k = 0; k < count; k++) begin
      int written_number;
      int written_depth;
      written_number = log_number.pop_front();
      written_depth = log_depth.pop_front();
      last = log_cycle.pop_front();
      if (written_number != number)
        fail($sformatf("%s: stack write %0d at ray number 0x%02h depth %0d, the ray holds 0x%02h",
                       what, k, written_number, written_depth, number));
      if (k == 0 && written_depth != 0)
        fail($sformatf("%s: first stack write at memory depth %0d, not 0", what, written_depth));
      if (written_depth >= count || seen[written_depth])
        fail($sformatf("%s: stack write %0d at memory depth %0d, expected each of 0 to %0d once",
                       what, k, written_depth, count - 1));
      seen[written_depth] = 1;
    end
    return last;
  endfunction

  // Memory depths written under one ray number, in issue order, taken out of the log
  function automatic void take_number_writes(int number, ref int depths [$]);
    for (int k = 0; k < log_number.size(); k++) begin
      if (log_number[k] == number) begin
        depths.push_back(log_depth[k]);
        log_number.delete(k);
        log_depth.delete(k);
        log_cycle.delete(k);
        k--;
      end
    end
  endfunction

  function automatic void clear_log();
    log_number.delete();
    log_depth.delete();
    log_cycle.delete();
    log_read_cycle.delete();
  endfunction

  bit current_write;
  bit current_stack_read;

  always @(posedge clk) begin
    if (!rst_n || reset_seen) begin
      clear();
      last_valid = 0;
      req_ready <= 0;
      rsp_valid <= 0;
      if (rst_n) reset_edges++;
      fall_edges++;
      if (reset_edges >= 2 && fall_edges >= 3) reset_seen = 0;
    end else begin
      // Held writes let go at once
      if (l1_release_held) begin
        foreach (waiting[i]) if (waiting[i].held) waiting[i].due = cycle;
        l1_release_held = 0;
      end

      // Responses
      if (rsp_valid && rsp_ready) begin
        answered(rsp_tag, current_write, current_stack_read);
        rsp_valid <= 0;
      end
      if (!rsp_valid || rsp_ready) begin
        chosen = pick_due();
        if (chosen >= 0) begin
          rsp_valid <= 1;
          rsp_tag <= waiting[chosen].tag;
          rsp_data <= waiting[chosen].data;
          current_write = waiting[chosen].write;
          current_stack_read = waiting[chosen].stack_read;
          waiting.delete(chosen);
        end else begin
          rsp_valid <= 0;
        end
      end

      if (tag_busy[{2'b10, write_sequence}]) sequence_blocked++;

      // Requests
      request = '{req_write, req_addr, req_be, req_tag, req_wdata};
      if (last_valid && !last_ready && (!req_valid || request != last_request))
        fail("L1 request dropped or changed before it was taken");
      if ($isunknown(req_valid) || (req_valid && ($isunknown(req_write) || $isunknown(req_addr)
          || $isunknown(req_tag) || $isunknown(req_be))))
        fail("L1 request valid, address, tag or byte enables unknown");
      if (req_valid && req_ready) take(request);
      last_valid = req_valid;
      last_ready = req_ready;
      last_request = request;

      // Back-pressure
      if (stall > 0) begin
        stall--;
        req_ready <= 0;
      end else if (chance(l1_stall_pct)) begin
        stall = random_range(1, l1_stall_max);
        req_ready <= 0;
      end else begin
        req_ready <= chance(l1_ready_pct);
      end
    end
  end

endmodule
