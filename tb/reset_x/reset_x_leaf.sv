// Triangle side of the four-state reset benches: takes leaves and completions, answers hit updates
module reset_x_leaf (
  input  logic         clk,
  input  logic         leaf_valid,
  output logic         leaf_ready,
  input  logic [127:0] leaf_data,
  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [95:0]  hit_data,
  output int           completions
);

  int           leaf_count [int];
  logic [95:0]  updates [$];
  longint       due [$];
  longint       cycle;

  initial begin
    leaf_ready = 1'b0;
    hit_valid = 1'b0;
    hit_data = 'x;
    completions = 0;
    cycle = 0;
  end

  // Leaves with address bit 10 set are hits, and the reserved bits stay unknown
  function automatic logic [95:0] update_for(logic [127:0] leaf);
    logic [95:0] update;

    update = 'x;
    update[31:0] = leaf[63:32] - 32'd16;
    update[63:32] = leaf[31:0] ^ 32'h1234_5678;
    update[79:64] = leaf[111:96];
    update[87:80] = leaf[119:112];
    update[88] = leaf[10];
    update[89] = 1'b0;
    return update;
  endfunction

  always @(posedge clk) begin
    int dispatch;

    cycle++;

    if (leaf_valid === 1'b1 && leaf_ready) begin
      dispatch = int'(leaf_data[111:96]);
      if (leaf_data[120]) begin
        completions++;
      end else begin
        leaf_count[dispatch] = leaf_count.exists(dispatch) ? leaf_count[dispatch] + 1 : 1;
        updates.push_back(update_for(leaf_data));
        due.push_back(cycle + longint'($urandom_range(10, 1)));
      end
    end

    if (hit_valid && hit_ready === 1'b1) begin
      void'(updates.pop_front());
      void'(due.pop_front());
    end

    if (updates.size() > 0 && due[0] <= cycle) begin
      hit_valid <= 1'b1;
      hit_data <= updates[0];
    end else begin
      hit_valid <= 1'b0;
      hit_data <= 'x;
    end

    leaf_ready <= $urandom_range(3, 0) != 0;
  end

endmodule
