// Child order of one box result, two pipeline stages
//
// We rank the eight children instead of running a compare-exchange network.
// The first stage compares every pair of children (28 comparisons, all in
// parallel), and the second counts for each child how many others go before
// it and places its index at that position of the order. Hit children go
// first by ascending key with the lower index first on equal keys, and the
// missed children follow by ascending index.
module child_sort
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              in_valid,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic [135:0]      in_children,

  output logic              first_valid,
  output logic [SLOT_W-1:0] first_slot,
  output logic [7:0]        first_hits,

  output logic              out_valid,
  output logic [23:0]       out_order,
  output logic [7:0]        out_hits
);

  localparam int PAIRS = 28;

  // Pair (i, j) with i < j
  function automatic int pair_index(int i, int j);
    return i * 8 - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Pairwise comparison
  logic [7:0]       hits;
  logic [7:0][15:0] keys;
  logic [PAIRS-1:0] goes_first;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hits[i] = in_children[17 * i + 16];
      keys[i] = in_children[17 * i +: 16];
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (hits[i]) begin
          goes_first[pair_index(i, j)] = !hits[j] || (keys[i] <= keys[j]);
        end else begin
          goes_first[pair_index(i, j)] = !hits[j];
        end
      end
    end
  end

  logic [PAIRS-1:0] first_goes_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_slot <= in_slot;
      first_hits <= hits;
      first_goes_first <= goes_first;
    end
  end

  // Rank and order
  logic [7:0][2:0] rank;
  logic [23:0]     order;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + {2'b00, first_goes_first[pair_index(j, i)]};
        end else if (j > i) begin
          rank[i] = rank[i] + {2'b00, !first_goes_first[pair_index(i, j)]};
        end
      end
    end
    order = 24'd0;
    for (int position = 0; position < 8; position++) begin
      for (int i = 0; i < 8; i++) begin
        if (rank[i] == 3'(position)) begin
          order[3 * position +: 3] = order[3 * position +: 3] | 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      out_order <= order;
      out_hits <= first_hits;
    end
  end

endmodule
