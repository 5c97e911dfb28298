// Register stage for a valid/ready bus with registered ready and full throughput
module top_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             main_open;
  logic             main_load;
  logic             spare_load;

  assign in_ready = !spare_valid;
  assign in_fire = in_valid && !spare_valid;
  assign main_open = !main_valid || out_ready;
  assign main_load = main_open && (spare_valid || in_fire);
  assign spare_load = !main_open && in_fire;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_open) begin
        main_valid <= spare_valid || in_fire;
        spare_valid <= 1'b0;
      end else if (in_fire) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Data
  generate
    if (WIDTH >= 16) begin : gated
      logic main_clock;
      logic spare_clock;

      rtu_icg u_main_gate (
        .clk(clk),
        .enable(main_load),
        .test_enable(scan_en),
        .gclk(main_clock)
      );

      rtu_icg u_spare_gate (
        .clk(clk),
        .enable(spare_load),
        .test_enable(scan_en),
        .gclk(spare_clock)
      );

      always_ff @(posedge main_clock) begin
        main_data <= spare_valid ? spare_data : in_data;
      end

      always_ff @(posedge spare_clock) begin
        spare_data <= in_data;
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        if (main_load) begin
          main_data <= spare_valid ? spare_data : in_data;
        end
        if (spare_load) begin
          spare_data <= in_data;
        end
      end
    end
  endgenerate

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
