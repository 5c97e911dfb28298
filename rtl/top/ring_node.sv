// Register ring node.
// Every word is forwarded one ring_clk cycle later through a register without
// reset, and a read or write packet for this node is answered in place: the
// header leaves with the answer kind while its data word comes in, and the
// data word leaves replaced by the reply. Ring registers answer at once. A
// main-clock register is reached through a request and acknowledge level
// handshake, so its first packet is answered busy and a retry collects the
// held result. The main reset also reaches a reset synchronizer of our own,
// so even a pulse shorter than a cycle is seen here for at least two cycles,
// and the access under way then is answered with error 2.
module ring_node
  import rtu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Handshake with the main-clock registers
  output logic        request,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        performed,
  input  logic [31:0] read_data,
  input  logic        main_reset_n,
  output logic        main_reset_late
);

  localparam logic [1:0] KIND_ANSWER = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam logic [31:0] ERROR_BUSY = 32'd1;
  localparam logic [31:0] ERROR_RESET = 32'd2;
  localparam logic [31:0] ERROR_ADDRESS = 32'd3;

  logic        forward_valid;
  logic [31:0] forward_data;
  logic        second_word;
  logic        header_ours;
  logic        answer;
  logic        acknowledge_synced;
  logic        main_reset_held;
  logic        main_reset_synced;
  logic        main_in_reset;
  logic        busy;
  logic [31:0] scratch;
  logic        held;
  logic        held_performed;
  logic [31:0] held_read;
  logic        spoiled;
  logic        discard;

  rtu_sync u_ack_sync (
    .clk(ring_clk),
    .data(acknowledge),
    .synced(acknowledge_synced)
  );

  // Main reset: asserted at once, released on ring_clk, then synchronized
  // again because it also selects the answer, which must change on edges
  // only. One more stage stretches the shortest pulse to two cycles.
  rtu_reset_sync u_main_reset_hold (
    .clk(ring_clk),
    .reset_n(main_reset_n),
    .reset(main_reset_held)
  );

  rtu_sync u_main_reset_sync (
    .clk(ring_clk),
    .data(main_reset_held),
    .synced(main_reset_synced)
  );

  always_ff @(posedge ring_clk) begin
    main_reset_late <= main_reset_synced;
  end

  assign main_in_reset = main_reset_synced || main_reset_late;

  assign busy = request || acknowledge_synced;

  // Packet framing, kept running in reset like the forwarding register
  always_ff @(posedge ring_clk) begin
    second_word <= ring_in_valid && !second_word;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      header_ours <= 1'b0;
    end else begin
      header_ours <= ring_in_valid
                  && !second_word
                  && ring_in_data[29:24] == RING_NODE
                  && !ring_in_data[31];
    end
  end

  // The header sits in the forwarding register while its data word arrives.
  // The ring reset reaches the answer only through header_ours, so ring_out
  // changes on ring_clk edges alone.
  assign answer = header_ours && ring_in_valid;

  // Address decode of the header
  logic [23:0] address;
  logic        write;
  logic        is_id;
  logic        is_scratch;
  logic        is_status;
  logic        is_main;
  logic [2:0]  index;

  assign address = forward_data[23:0];
  assign write = forward_data[30];
  assign is_id = address == 24'h000000;
  assign is_scratch = address == 24'h000004;
  assign is_status = address == 24'h000008;
  assign index = address[4:2];
  assign is_main = address[23:5] == 19'h00008 && address[1:0] == 2'b00 && index <= 3'd5;

  // Reply
  logic [1:0]  kind;
  logic [31:0] reply;
  logic        write_scratch;
  logic        start;
  logic        drop;
  logic        same_request;
  logic        illegal_write;

  assign same_request = held
                     && index == request_index
                     && write == request_write
                     && (!write || ring_in_data == request_data);
  assign illegal_write = write && (index >= 3'd3 || (index == 3'd2 && ring_in_data[31:1] != '0));

  always_comb begin
    kind = KIND_ERROR;
    reply = ERROR_ADDRESS;
    write_scratch = 1'b0;
    start = 1'b0;
    drop = 1'b0;
    if (is_id && !write) begin
      kind = KIND_ANSWER;
      reply = RING_ID;
    end else if (is_scratch) begin
      kind = KIND_ANSWER;
      reply = write ? ring_in_data : scratch;
      write_scratch = write;
    end else if (is_status && !write) begin
      kind = KIND_ANSWER;
      reply = {30'd0, busy, main_in_reset};
    end else if (is_main && !illegal_write) begin
      if (main_in_reset) begin
        reply = ERROR_RESET;
        drop = 1'b1;
      end else if (same_request) begin
        drop = 1'b1;
        if (held_performed && !spoiled) begin
          kind = KIND_ANSWER;
          reply = write ? ring_in_data : held_read;
        end else begin
          reply = ERROR_RESET;
        end
      end else if (busy) begin
        reply = ERROR_BUSY;
      end else begin
        reply = ERROR_BUSY;
        start = 1'b1;
        drop = 1'b1;
      end
    end
  end

  // Forwarding register, no reset so that words pass while the node is in reset
  always_ff @(posedge ring_clk) begin
    forward_valid <= ring_in_valid;
    forward_data <= answer ? reply : ring_in_data;
  end

  assign ring_out_valid = forward_valid;
  assign ring_out_data = answer ? {kind, forward_data[29:0]} : forward_data;

  // Scratch register
  logic scratch_clock;

  rtu_icg u_scratch_gate (
    .clk(ring_clk),
    .enable((answer && write_scratch) || ring_reset),
    .test_enable(scan_en),
    .gclk(scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (ring_reset) begin
      scratch <= '0;
    end else begin
      scratch <= ring_in_data;
    end
  end

  // Request to the main clock, the payload is held until the acknowledge
  logic request_clock;
  logic collect;

  assign collect = request && acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      held <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (answer && start) begin
        request <= 1'b1;
      end else if (collect) begin
        request <= 1'b0;
      end
      if (collect) begin
        held <= !discard;
      end else if (answer && drop) begin
        held <= 1'b0;
      end
      if (collect) begin
        discard <= 1'b0;
      end else if (answer && drop && request) begin
        discard <= 1'b1;
      end
    end
  end

  // A main reset spoils the access under way and any held result, so the
  // repeat is answered with error 2 even after the reset has ended.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      spoiled <= 1'b0;
    end else if (main_in_reset) begin
      spoiled <= 1'b1;
    end else if (answer && start) begin
      spoiled <= 1'b0;
    end
  end

  rtu_icg u_request_gate (
    .clk(ring_clk),
    .enable(answer && start),
    .test_enable(scan_en),
    .gclk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_index <= index;
    request_write <= write;
    request_data <= ring_in_data;
  end

  // Result, taken once the acknowledge has arrived
  logic result_clock;

  rtu_icg u_result_gate (
    .clk(ring_clk),
    .enable(collect),
    .test_enable(scan_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    held_performed <= performed;
    held_read <= read_data;
  end

endmodule
