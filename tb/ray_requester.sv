// Requester's own view of the rays it sent, from the dispatch and leaf ports
`timescale 1ns / 1ps
module ray_requester
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ray_valid,
  input  logic         ray_ready,
  input  logic [255:0] ray_data,
  input  logic         leaf_valid,
  input  logic         leaf_ready,
  input  logic [127:0] leaf_data
);

  typedef struct {
    logic [255:0] ray;
    expect_t      want;
  } sent_t;

  sent_t       outstanding [int];
  bit          dropped [int];
  logic [15:0] count = '0;
  int          accepted = 0;
  int          accepted_since_reset = 0;
  int          completed_since_reset = 0;
  int          dropped_total = 0;
  int          offered_in_reset = 0;
  int          first_accept_edge = -1;

  // The unit counts from 0 again after rst_n, so every ray not yet completed is lost
  bit in_reset = 0;
  int edges_after_rise = -1;
  int edges_out_of_reset = 0;

  always @(negedge rst_n) begin
    foreach (outstanding[number]) dropped[number] = 1;
    dropped_total += outstanding.num();
    outstanding.delete();
    count = '0;
    accepted_since_reset = 0;
    completed_since_reset = 0;
    first_accept_edge = -1;
    in_reset = 1;
    edges_after_rise = -1;
  end

  always @(posedge rst_n) edges_after_rise = 0;

  function automatic int case_ray_of(logic [255:0] ray);
    for (int r = 0; r < ray_count(); r++) if (ray_file[r] == ray) return r;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (ray_valid && in_reset) offered_in_reset++;
    if (ray_valid && ray_ready) begin
      int ray;
      if (in_reset)
        fail($sformatf("requester: ray taken in reset, %0d edges after rst_n rose",
                       edges_after_rise));
      ray = case_ray_of(ray_data);
      if (ray < 0) fail("requester: a ray was taken that the case does not hold");
      if (first_accept_edge < 0) first_accept_edge = edges_out_of_reset + 1;
      outstanding[int'(count)] = '{ray_data, expected(ray)};
      dropped.delete(int'(count));
      count++;
      accepted++;
      accepted_since_reset++;
    end

    if (leaf_valid && leaf_ready && !in_reset) begin
      int number;
      number = int'(leaf_data[111:96]);
      if (!outstanding.exists(number)) begin
        if (dropped.exists(number))
          fail($sformatf("requester: %s names ray %0d, which the reset dropped",
                         leaf_data[120] ? "completion" : "leaf hand-off", number));
        fail($sformatf("requester: %s names ray %0d, which is not outstanding",
                       leaf_data[120] ? "completion" : "leaf hand-off", number));
      end
      if (!leaf_data[120]) begin
        if (leaf_data[95:64] != outstanding[number].ray[223:192])
          fail($sformatf("requester: leaf hand-off of ray %0d carries t_min %08h, sent %08h", number,
                         leaf_data[95:64], outstanding[number].ray[223:192]));
      end else begin
        expect_t want;
        want = outstanding[number].want;
        if (leaf_data[65:64] != want.status[1:0] || leaf_data[63:32] != want.t_hit
            || leaf_data[31:0] != want.hit_primitive || leaf_data[95:66] != 0
            || int'(leaf_data[127:121]) != int'(want.depth))
          fail({$sformatf("requester: completion of ray %0d is %0d %08h %08h %0d, ", number,
                          leaf_data[65:64], leaf_data[63:32], leaf_data[31:0], leaf_data[127:121]),
                $sformatf("the ray sent gives %0d %08h %08h %0d", want.status, want.t_hit,
                          want.hit_primitive, want.depth)});
        outstanding.delete(number);
        completed_since_reset++;
      end
    end

    if (in_reset && rst_n && edges_after_rise >= 0) begin
      edges_after_rise++;
      if (edges_after_rise == 2) begin
        in_reset = 0;
        edges_out_of_reset = 0;
      end
    end else if (!in_reset) begin
      edges_out_of_reset++;
    end
  end

  // Every ray sent since the last reset has completed
  function automatic void check_all_done(string what);
    if (outstanding.num() != 0)
      fail($sformatf("requester: %0d rays sent since the last reset never completed (%s)",
                     outstanding.num(), what));
    if (completed_since_reset != accepted_since_reset)
      fail($sformatf("requester: %0d of %0d rays sent since the last reset completed (%s)",
                     completed_since_reset, accepted_since_reset, what));
  endfunction

endmodule
