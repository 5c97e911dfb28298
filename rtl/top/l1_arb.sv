// L1 port arbiter.
// Node misses and stack traffic take turns on the request register. A miss
// is held until both of its beat reads have left, beat 0 first, and the
// slices take turns at giving misses. Responses are sorted by tag: node beats
// go to their slice, stack answers to the stack pages.
module l1_arb
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Node misses
  input  logic [SLICES-1:0]     miss_valid,
  output logic [SLICES-1:0]     miss_ready,
  input  logic [MISS_REQ_W-1:0] miss_data [SLICES],
  output logic [SLICES-1:0]     fetch_valid,
  input  logic [SLICES-1:0]     fetch_ready,
  output logic [MISS_RSP_W-1:0] fetch_data,

  // Stack traffic
  input  logic                  stack_valid,
  output logic                  stack_ready,
  input  logic                  stack_write,
  input  logic [31:0]           stack_addr,
  input  logic [7:0]            stack_tag,
  input  logic [ENTRY_W-1:0]    stack_entry,
  output logic                  memory_write_ack,
  output logic [5:0]            memory_ack_tag,
  output logic                  memory_read_valid,
  output logic [L1_DATA_W-1:0]  memory_read_data,

  // L1 port
  output logic                  l1_req_valid,
  input  logic                  l1_req_ready,
  output logic                  l1_req_write,
  output logic [L1_ADDR_W-1:0]  l1_req_addr,
  output logic [L1_DATA_W/8-1:0] l1_req_be,
  output logic [L1_TAG_W-1:0]   l1_req_tag,
  output logic [L1_DATA_W-1:0]  l1_req_wdata,
  input  logic                  l1_rsp_valid,
  output logic                  l1_rsp_ready,
  input  logic [L1_TAG_W-1:0]   l1_rsp_tag,
  input  logic [L1_DATA_W-1:0]  l1_rsp_data
);

  localparam int REQUEST_W = 1 + 27 + L1_TAG_W + 2 + ENTRY_W;

  // Current miss
  logic              line_valid;
  logic [1:0]        line_slice;
  logic [3:0]        line_entry;
  logic [25:0]       line_address;
  logic              line_beat;
  logic [SLICES-1:0] slice_grant;
  logic              line_load;
  logic              line_issue;

  // Request register
  logic                 issue_ready;
  logic [1:0]           kind_grant;
  logic                 issue_valid;
  logic [REQUEST_W-1:0] issue_data;
  logic                 port_write;
  logic [26:0]          port_beat;
  logic [L1_TAG_W-1:0]  port_tag;
  logic [1:0]           port_lane;
  logic [ENTRY_W-1:0]   port_entry;

  // Slices take turns at misses
  top_round_robin #(
    .COUNT(SLICES)
  ) u_slice_turn (
    .clk(clk),
    .reset(reset),
    .request(miss_valid),
    .advance(line_load),
    .grant(slice_grant)
  );

  assign line_issue = kind_grant[0] && issue_ready;
  assign line_load = !line_valid || (line_issue && line_beat);
  assign miss_ready = line_load ? slice_grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_beat <= 1'b0;
    end else if (line_load) begin
      line_valid <= miss_valid != '0;
      line_beat <= 1'b0;
    end else if (line_issue) begin
      line_beat <= 1'b1;
    end
  end

  logic line_clock;
  logic line_take;

  assign line_take = line_load && miss_valid != '0;

  rtu_icg u_line_gate (
    .clk(clk),
    .enable(line_take),
    .test_enable(scan_en),
    .gclk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_grant[s]) begin
        line_slice <= 2'(s);
        line_entry <= miss_data[s][29:26];
        line_address <= miss_data[s][25:0];
      end
    end
  end

  // Misses and stack traffic take turns
  top_round_robin #(
    .COUNT(2)
  ) u_kind_turn (
    .clk(clk),
    .reset(reset),
    .request({stack_valid, line_valid}),
    .advance(issue_ready),
    .grant(kind_grant)
  );

  assign stack_ready = kind_grant[1] && issue_ready;
  assign issue_valid = kind_grant != '0;

  always_comb begin
    if (kind_grant[1]) begin
      issue_data = {stack_write, stack_addr[31:5], stack_tag, stack_addr[4:3], stack_entry};
    end else begin
      issue_data = {1'b0, line_address, line_beat, 1'b0, line_slice, line_entry, line_beat, 2'b00, 64'd0};
    end
  end

  top_skid_buffer #(
    .WIDTH(REQUEST_W)
  ) u_request (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(issue_valid),
    .in_ready(issue_ready),
    .in_data(issue_data),
    .out_valid(l1_req_valid),
    .out_ready(l1_req_ready),
    .out_data({port_write, port_beat, port_tag, port_lane, port_entry})
  );

  // Port fields; a stack write enables only its own lane
  // The skid buffer's data has no reset, so the write strobe is masked by valid to keep it known after reset.
  assign l1_req_write = l1_req_valid && port_write;
  assign l1_req_addr = {port_beat, 5'b00000};
  assign l1_req_tag = port_tag;
  assign l1_req_wdata = {4{port_entry}};

  always_comb begin
    l1_req_be = '1;
    if (l1_req_write) begin
      l1_req_be = 32'hFF << {port_lane, 3'b000};
    end
  end

  // Responses
  logic                 response_ready;
  logic                 response_valid;
  logic [L1_TAG_W-1:0]  response_tag;
  logic [L1_DATA_W-1:0] response_data;
  logic                 response_node;
  logic [1:0]           response_slice;

  top_skid_buffer #(
    .WIDTH(L1_TAG_W + L1_DATA_W)
  ) u_response (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(l1_rsp_valid),
    .in_ready(response_ready),
    .in_data({l1_rsp_tag, l1_rsp_data}),
    .out_valid(response_valid),
    .out_ready(!response_node || fetch_ready[response_slice]),
    .out_data({response_tag, response_data})
  );

  assign l1_rsp_ready = !reset && response_ready;
  assign response_node = !response_tag[7];
  assign response_slice = response_tag[6:5];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      fetch_valid[s] = response_valid && response_node && response_slice == 2'(s);
    end
  end

  assign fetch_data = {response_tag[4:0], response_data};
  assign memory_write_ack = response_valid && response_tag[7:6] == 2'b10;
  assign memory_ack_tag = response_tag[5:0];
  assign memory_read_valid = response_valid && response_tag[7:6] == 2'b11;
  assign memory_read_data = response_data;

endmodule
