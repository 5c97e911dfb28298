// Main-clock registers of the register ring.
// The ring node raises a request level with the register, the direction and
// the write data held steady, and we answer with an acknowledge level after
// the access, with its read data held until the request falls. During reset,
// and until the ring node has seen the reset, the acknowledge simply follows
// the request without an access, and the result is marked as not performed.
module ring_regs
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Handshake with the ring node
  input  logic              request,
  input  logic [2:0]        request_index,
  input  logic              request_write,
  input  logic [31:0]       request_data,
  input  logic              ring_in_reset,
  output logic              acknowledge,
  output logic              performed,
  output logic [31:0]       read_data,

  // Configuration
  output logic [31:0]       root,
  output logic [31:0]       stack_base,
  output logic              invalidate,
  output logic              invalidate_pending,
  input  logic              idle,

  // Counter pulses
  input  logic              done,
  input  logic [SLICES-1:0] visit,
  input  logic [SLICES-1:0] miss
);

  localparam logic [2:0] INDEX_ROOT = 3'd0;
  localparam logic [2:0] INDEX_STACK_BASE = 3'd1;
  localparam logic [2:0] INDEX_CONTROL = 3'd2;
  localparam logic [2:0] INDEX_RAYS_DONE = 3'd3;
  localparam logic [2:0] INDEX_VISITS = 3'd4;

  logic        request_synced;
  logic        ring_in_reset_synced;
  logic        ring_saw_reset;
  logic        held_off;
  logic        blocked;
  logic        start;
  logic        write_root;
  logic        write_stack_base;
  logic [31:0] rays_done;
  logic [31:0] visits;
  logic [31:0] misses;
  logic [31:0] selected;

  rtu_sync u_request_sync (
    .clk(clk),
    .data(request),
    .synced(request_synced)
  );

  // A request raised before a reset can reach us after it, so from the reset
  // on no access is carried out until the ring node has seen the reset and
  // let it go. The ring node's window always outlasts our reset, because it
  // is released on the slower ring_clk.
  rtu_sync u_ring_reset_sync (
    .clk(clk),
    .data(ring_in_reset),
    .synced(ring_in_reset_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_saw_reset <= 1'b0;
      held_off <= 1'b1;
    end else begin
      if (ring_in_reset_synced) begin
        ring_saw_reset <= 1'b1;
      end
      if (ring_saw_reset && !ring_in_reset_synced) begin
        held_off <= 1'b0;
      end
    end
  end

  assign blocked = reset || held_off;

  // Handshake
  assign start = request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_synced;
  end

  always_comb begin
    case (request_index)
      INDEX_ROOT: selected = root;
      INDEX_STACK_BASE: selected = stack_base;
      INDEX_CONTROL: selected = {31'd0, invalidate_pending};
      INDEX_RAYS_DONE: selected = rays_done;
      INDEX_VISITS: selected = visits;
      default: selected = misses;
    endcase
  end

  logic result_clock;

  rtu_icg u_result_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    performed <= !blocked;
    read_data <= selected;
  end

  // Configuration registers
  assign write_root = start && !blocked && request_write && request_index == INDEX_ROOT;
  assign write_stack_base = start && !blocked && request_write && request_index == INDEX_STACK_BASE;

  logic root_clock;
  logic stack_base_clock;

  rtu_icg u_root_gate (
    .clk(clk),
    .enable(write_root || reset),
    .test_enable(scan_en),
    .gclk(root_clock)
  );

  rtu_icg u_stack_base_gate (
    .clk(clk),
    .enable(write_stack_base || reset),
    .test_enable(scan_en),
    .gclk(stack_base_clock)
  );

  always_ff @(posedge root_clock) begin
    if (reset) begin
      root <= '0;
    end else begin
      root <= request_data;
    end
  end

  always_ff @(posedge stack_base_clock) begin
    if (reset) begin
      stack_base <= '0;
    end else begin
      stack_base <= request_data;
    end
  end

  // Cache invalidate waits for every ray to leave
  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_pending <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      invalidate <= invalidate_pending && idle;
      if (invalidate_pending && idle) begin
        invalidate_pending <= 1'b0;
      end else if (start && !blocked && request_write && request_index == INDEX_CONTROL && request_data[0]) begin
        invalidate_pending <= 1'b1;
      end
    end
  end

  // Counters
  logic [SLICES-1:0] visit_q;
  logic [SLICES-1:0] miss_q;
  logic              done_q;
  logic [2:0]        visit_count;
  logic [2:0]        miss_count;

  always_comb begin
    visit_count = '0;
    miss_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      visit_count = visit_count + 3'(visit_q[s]);
      miss_count = miss_count + 3'(miss_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      visit_q <= '0;
      miss_q <= '0;
      done_q <= 1'b0;
      rays_done <= '0;
      visits <= '0;
      misses <= '0;
    end else begin
      visit_q <= visit;
      miss_q <= miss;
      done_q <= done;
      rays_done <= rays_done + 32'(done_q);
      visits <= visits + 32'(visit_count);
      misses <= misses + 32'(miss_count);
    end
  end

endmodule
