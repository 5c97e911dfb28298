// Ray slots and the ray-state macro
//
// A dispatched ray is written straight into the ray-state macro at the lowest
// free slot, and its dispatch number goes to flops. On the macro's one port a
// visit's read comes first, then the write half of a hit update, the intake,
// the read half of a hit update and the leaf read. The ray-in ready is raised
// only for an edge that no visit read or update write can take.
module ray_state
  import rtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                ray_in_valid,
  output logic                ray_in_ready,
  input  logic [RAY_IN_W-1:0] ray_in_data,
  output logic                intake_valid,
  output logic [SLOT_W-1:0]   intake_slot,
  output logic                cfg_busy,

  // Visit reads
  input  logic                visit_read,
  input  logic [SLOT_W-1:0]   visit_slot,
  input  logic                lookup_next,
  input  logic                beat_hold,
  output logic [RAY_W-1:0]    ray_word,

  // Hit update
  input  logic                update_valid,
  input  logic [SLOT_W-1:0]   update_slot,
  input  logic [31:0]         update_distance,
  input  logic [31:0]         update_primitive,
  output logic                update_done,
  output logic                hold_pick,

  // Leaf and completion reads
  input  logic                leaf_read,
  input  logic [SLOT_W-1:0]   leaf_read_slot,
  output logic                leaf_read_grant,

  // Slot release once the top's leaf port has taken the completion
  input  logic                release_valid,
  input  logic [SLOT_W-1:0]   release_slot,

  // Per-ray reads
  input  logic [SLOT_W-1:0]   check_slot,
  output logic [15:0]         check_dispatch,
  input  logic [SLOT_W-1:0]   report_slot,
  output logic [15:0]         report_dispatch,
  output logic [31:0]         report_primitive,
  output logic                report_hit
);

  // Slots
  logic [RAYS-1:0]   busy;
  logic [RAYS-1:0]   busy_after;
  logic [SLOT_W-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int ray = RAYS - 1; ray >= 0; ray--) begin
      if (!busy[ray]) begin
        free_slot = SLOT_W'(ray);
      end
    end
  end

  assign intake_valid = ray_in_valid && ray_in_ready;
  assign intake_slot = free_slot;

  always_comb begin
    busy_after = busy;
    if (intake_valid) begin
      busy_after[free_slot] = 1'b1;
    end
    if (release_valid) begin
      busy_after[release_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      cfg_busy <= 1'b0;
    end else begin
      busy <= busy_after;
      cfg_busy <= busy_after != '0;
    end
  end

  // Hit update, read then write
  logic              update_reading;
  logic              update_writing;
  logic [SLOT_W-1:0] write_slot;
  logic [31:0]       write_distance;
  logic              update_clock;

  assign update_reading = update_valid && !update_writing && !update_done && !visit_read
                          && !intake_valid && !lookup_next && !beat_hold;
  assign hold_pick = update_valid && !update_writing;

  rtu_icg u_update_gate (
    .clk(clk),
    .enable(update_reading),
    .test_enable(scan_en),
    .gclk(update_clock)
  );

  always_ff @(posedge update_clock) begin
    write_slot <= update_slot;
    write_distance <= update_distance;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_writing <= 1'b0;
      update_done <= 1'b0;
    end else begin
      update_writing <= update_reading;
      update_done <= update_writing;
    end
  end

  // Intake is offered only for an edge that no visit or update write can take
  always_ff @(posedge clk) begin
    if (rst) begin
      ray_in_ready <= 1'b0;
    end else begin
      ray_in_ready <= busy_after != '1 && !lookup_next && !update_reading;
    end
  end

  // Port of the ray-state macro
  logic              ram_enable;
  logic              ram_write;
  logic [SLOT_W-1:0] ram_slot;
  logic [RAY_W-1:0]  ram_data;

  assign leaf_read_grant = leaf_read && !visit_read && !update_writing && !intake_valid
                           && !update_reading && !beat_hold;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_slot = leaf_read_slot;
    ram_data = ray_in_data[RAY_W-1:0];
    if (visit_read) begin
      ram_slot = visit_slot;
    end else if (update_writing) begin
      ram_write = 1'b1;
      ram_slot = write_slot;
      ram_data = {write_distance, ray_word[223:0]};
    end else if (intake_valid) begin
      ram_write = 1'b1;
      ram_slot = free_slot;
    end else if (update_reading) begin
      ram_slot = update_slot;
    end else if (!leaf_read_grant) begin
      ram_enable = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(visit_read && (update_writing || intake_valid)));
      assert (!(update_writing && intake_valid));
    end
  end

  rtu_ram_64x256 u_rays (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write(ram_write),
    .address({{(6 - SLOT_W){1'b0}}, ram_slot}),
    .write_data(ram_data),
    .read_data(ray_word)
  );

  // Dispatch number, primitive and hit flag
  logic [RAYS-1:0][15:0] dispatch;
  logic [RAYS-1:0][31:0] closest_primitive;
  logic [RAYS-1:0]       has_hit;

  for (genvar ray = 0; ray < RAYS; ray++) begin : g_ray
    logic take_ray;
    logic take_hit;
    logic dispatch_clock;
    logic primitive_clock;

    assign take_ray = intake_valid && free_slot == SLOT_W'(ray);
    assign take_hit = update_writing && write_slot == SLOT_W'(ray);

    rtu_icg u_dispatch_gate (
      .clk(clk),
      .enable(take_ray),
      .test_enable(scan_en),
      .gclk(dispatch_clock)
    );

    logic [15:0] number;
    logic [31:0] closest;

    always_ff @(posedge dispatch_clock) begin
      number <= ray_in_data[RAY_IN_W-1:RAY_W];
    end

    assign dispatch[ray] = number;

    rtu_icg u_primitive_gate (
      .clk(clk),
      .enable(take_hit),
      .test_enable(scan_en),
      .gclk(primitive_clock)
    );

    always_ff @(posedge primitive_clock) begin
      closest <= update_primitive;
    end

    assign closest_primitive[ray] = closest;

    always_ff @(posedge clk) begin
      if (rst || take_ray) begin
        has_hit[ray] <= 1'b0;
      end else if (take_hit) begin
        has_hit[ray] <= 1'b1;
      end
    end
  end

  assign check_dispatch = dispatch[check_slot];
  assign report_dispatch = dispatch[report_slot];
  assign report_primitive = closest_primitive[report_slot];
  assign report_hit = has_hit[report_slot];

endmodule
