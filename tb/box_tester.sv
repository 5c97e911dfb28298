// Box tester model of one slice: tag checks, random latency, answers out of order
`timescale 1ns / 1ps
module box_tester
  import rtu_tb_pkg::*;
(
  input  logic [1:0]   port,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [390:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [140:0] rsp_data
);

  typedef struct {
    logic [140:0] data;
    longint       due;
    logic [15:0]  ident;
  } answer_t;

  answer_t      waiting [$];
  logic [31:0]  outstanding;
  bit           beat1_due;
  logic [390:0] beat0;
  int           stall;
  bit           reset_seen;
  bit           last_valid;
  bit           last_ready;
  logic [390:0] last_data;
  int           chosen;
  int           outstanding_count;
  logic [15:0]  current_ident;

  int           reset_edges;
  int           fall_edges;

  // The unit leaves reset on the second edge after rst_n rises, and so do the models.
  // Request valids are only defined from the third edge after rst_n falls, which a short pulse can outlast.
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
    rsp_data = '0;
    outstanding = '0;
    beat1_due = 0;
    stall = 0;
    last_valid = 0;
    outstanding_count = 0;
  end

  always @(posedge clk) begin
    if (!rst_n || reset_seen) begin
      // Outstanding work goes with the core's reset
      waiting.delete();
      outstanding = '0;
      outstanding_count = 0;
      beat1_due = 0;
      last_valid = 0;
      req_ready <= 0;
      rsp_valid <= 0;
      if (rst_n) reset_edges++;
      fall_edges++;
      if (reset_edges >= 2 && fall_edges >= 3) reset_seen = 0;
    end else begin
      // Results
      if (rsp_valid && rsp_ready) begin
        outstanding[rsp_data[140:136]] = 1'b0;
        loop_start(current_ident);
        rsp_valid <= 0;
      end
      if (!rsp_valid || rsp_ready) begin
        chosen = (int'(port) == box_hold_port && cycle < box_hold_until) || box_hold_ports[port]
                 ? -1 : pick_due();
        if (chosen >= 0) begin
          rsp_valid <= 1;
          rsp_data <= waiting[chosen].data;
          current_ident = waiting[chosen].ident;
          waiting.delete(chosen);
        end else begin
          rsp_valid <= 0;
        end
      end

      // Request rules
      if (last_valid && !last_ready && (!req_valid || req_data != last_data))
        fail($sformatf("box %0d request dropped or changed before it was taken", int'(port)));
      if ($isunknown(req_valid) || (req_valid && $isunknown(req_data)))
        fail($sformatf("box %0d request valid or data unknown", int'(port)));

      // Request beats
      if (req_valid && req_ready) begin
        if (!beat1_due) begin
          if (req_data[389] != 1'b0)
            fail($sformatf("box %0d beat 1 without beat 0 (tag %0d)", int'(port),
                           req_data[388:384]));
          if (outstanding[req_data[388:384]])
            fail($sformatf("box %0d tag %0d used again before its result was taken", int'(port),
                           req_data[388:384]));
          beat0 = req_data;
          beat1_due = 1;
          loop_end(req_data[271:256]);
        end else begin
          answer_t answer;
          if (req_data[389] != 1'b1 || req_data[388:384] != beat0[388:384])
            fail($sformatf("box %0d beat 0 of tag %0d followed by beat %0d of tag %0d", int'(port),
                           beat0[388:384], req_data[389], req_data[388:384]));
          box_visit(int'(port), beat0, req_data);
          answer.data = box_answer({req_data[255:0], beat0[255:0]},
                                   {req_data[383:256], beat0[383:256]});
          answer.data[140:136] = req_data[388:384];
          answer.ident = beat0[271:256];
          answer.due = cycle + longint'(random_range(box_latency_min, box_latency_max));
          if (box_burst > 0) answer.due += longint'(box_burst) - answer.due % longint'(box_burst);
          waiting.push_back(answer);
          outstanding[req_data[388:384]] = 1'b1;
          beat1_due = 0;
        end
      end
      last_valid = req_valid;
      last_ready = req_ready;
      last_data = req_data;

      outstanding_count = $countones(outstanding);

      // Back-pressure
      if (stall > 0) begin
        stall--;
        req_ready <= 0;
      end else if (box_pause_pct > 0 && req_valid && req_ready && req_data[389]
                   && chance(box_pause_pct)) begin
        stall = random_range(0, box_pause_max - 1);
        req_ready <= 0;
      end else if (chance(box_stall_pct)) begin
        stall = random_range(1, box_stall_max);
        req_ready <= 0;
      end else begin
        req_ready <= chance(box_ready_pct);
      end
    end
  end

endmodule
