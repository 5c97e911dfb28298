// Box tester interface: request beats out, results in
//
// A visit leaves as two beats through one port register, and beat 0 takes the
// low half of the ray word straight from the ray-state macro. A spare register
// beside the port holds a beat that meets a stalled port, so the pipeline's
// advance is a register output and never waits on the tester's ready. The
// request tag is the slot number, because a ray has at most one visit
// outstanding and RAYS is no larger than the tag pool. The result ready is
// dropped while the spill queue might not hold a spill of every result already
// taken.
module box_if
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Beats from node fetch
  input  logic                 beat_valid,
  input  logic                 beat_index,
  input  logic [SLOT_W-1:0]    beat_slot,
  input  logic                 beat_root,
  input  logic [255:0]         beat_data,
  input  logic [255:0]         ray_word,
  output logic                 advance,

  output logic                 box_req_valid,
  input  logic                 box_req_ready,
  output logic [BOX_REQ_W-1:0] box_req_data,
  input  logic                 box_rsp_valid,
  output logic                 box_rsp_ready,
  input  logic [BOX_RSP_W-1:0] box_rsp_data,

  // Results to the sort
  input  logic                 result_room,
  output logic                 result_take,
  output logic                 result_valid,
  output logic [SLOT_W-1:0]    result_slot,
  output logic [135:0]         result_children,

  output logic                 cfg_visit
);

  // Ray word bits [255:128] for beat 1
  logic         beat_load;
  logic         high_load;
  logic         high_clock;
  logic         port_clock;
  logic [127:0] ray_high;

  assign beat_load = beat_valid && advance;
  assign high_load = beat_load && !beat_index;

  rtu_icg u_high_gate (
    .clk(clk),
    .enable(high_load),
    .test_enable(scan_en),
    .gclk(high_clock)
  );

  always_ff @(posedge high_clock) begin
    ray_high <= ray_word[255:128];
  end

  // Request port and spare registers
  logic [127:0]         ray_half;
  logic [BOX_REQ_W-1:0] beat_word;
  logic                 spare_valid;
  logic [BOX_REQ_W-1:0] spare_data;
  logic                 port_open;
  logic                 port_load;
  logic                 spare_load;
  logic                 spare_clock;

  assign ray_half = beat_index ? ray_high : ray_word[127:0];
  assign beat_word = {beat_root, beat_index, 5'(beat_slot), ray_half, beat_data};
  assign advance = !spare_valid;
  assign port_open = !box_req_valid || box_req_ready;
  assign port_load = port_open && (spare_valid || beat_load);
  assign spare_load = !port_open && beat_load;

  rtu_icg u_port_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    box_req_data <= spare_valid ? spare_data : beat_word;
  end

  rtu_icg u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gclk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= beat_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      box_req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (port_open) begin
      box_req_valid <= spare_valid || beat_load;
      spare_valid <= 1'b0;
    end else if (beat_load) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_visit <= 1'b0;
    end else begin
      cfg_visit <= box_req_valid && box_req_ready && !box_req_data[389];
    end
  end

  // Result register
  logic rsp_clock;

  assign result_take = box_rsp_valid && box_rsp_ready;

  rtu_icg u_rsp_gate (
    .clk(clk),
    .enable(result_take),
    .test_enable(scan_en),
    .gclk(rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    result_slot <= SLOT_W'(box_rsp_data[140:136]);
    result_children <= box_rsp_data[135:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      box_rsp_ready <= 1'b0;
    end else begin
      result_valid <= result_take;
      box_rsp_ready <= result_room;
    end
  end

endmodule
