// Box tester of the four-state reset benches
module reset_x_box
  import reset_x_pkg::*;
(
  input  logic         clk,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [390:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [140:0] rsp_data,
  output int           visits
);

  logic [390:0] first_beat [32];
  logic [140:0] answers [$];
  longint       due [$];
  longint       cycle;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = 'x;
    visits = 0;
    cycle = 0;
  end

  // Beats in, answers out in order after a short random wait
  always @(posedge clk) begin
    logic [4:0] tag;

    cycle++;

    if (req_valid === 1'b1 && req_ready) begin
      tag = req_data[388:384];
      if (!req_data[389]) begin
        first_beat[tag] = req_data;
      end else begin
        answers.push_back(box_answer(first_beat[tag]));
        due.push_back(cycle + longint'($urandom_range(12, 1)));
        visits++;
      end
    end

    if (rsp_valid && rsp_ready === 1'b1) begin
      void'(answers.pop_front());
      void'(due.pop_front());
    end

    if (answers.size() > 0 && due[0] <= cycle) begin
      rsp_valid <= 1'b1;
      rsp_data <= answers[0];
    end else begin
      rsp_valid <= 1'b0;
      rsp_data <= 'x;
    end

    req_ready <= $urandom_range(3, 0) != 0;
  end

endmodule
