module tmu_row_max (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        rst,
  input  logic        clear,
  input  logic [6:0]  last_a,
  input  logic [6:0]  last_b,
  input  logic        score_valid,
  input  logic [15:0] score,
  input  logic [6:0]  score_b,
  input  logic [15:0] threshold,
  output logic        edge_valid,
  output logic [15:0] edge_score,
  output logic [6:0]  edge_a,
  output logic [6:0]  edge_b,
  output logic        edge_last,
  output logic        edge_eligible,
  output logic        em_ce,
  output logic        em_request,
  output logic [7:0]  em_addr,
  output logic [31:0] em_wdata
);

  logic [15:0] best_score;
  logic [6:0]  best_b;
  logic        best_eligible;
  logic [6:0]  row;
  logic        take;
  logic [15:0] next_score;
  logic [6:0]  next_b;
  logic        score_eligible;
  logic        next_eligible;
  logic        row_done;

  // ties keep the earlier, lower B index
  assign take = (score_b == 7'd0) | ($signed(score) > $signed(best_score));
  assign next_score = take ? score : best_score;
  assign next_b = take ? score_b : best_b;
  assign row_done = score_valid & (score_b == last_b);

  // each score is compared with the threshold beside the take compare, not after the take mux,
  // so the path from the lanes stays as short as it was
  assign score_eligible = $signed(score) >= $signed(threshold);
  assign next_eligible = take ? score_eligible : best_eligible;

  always_ff @(posedge clk) begin
    if (score_valid) begin
      best_score <= next_score;
      best_b <= next_b;
      best_eligible <= next_eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      row <= '0;
    end else if (row_done) begin
      row <= row + 7'd1;
    end
  end

  // clk is gated by clock_enable outside
  assign em_request = clock_enable ? ~rst & row_done : em_ce;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_last <= 1'b0;
      em_ce <= 1'b0;
    end else begin
      edge_valid <= row_done;
      edge_last <= row_done & (row == last_a);
      em_ce <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      edge_score <= next_score;
      edge_a <= row;
      edge_b <= next_b;
      edge_eligible <= next_eligible;
    end
  end

  // edge word {score, 9'h000, b} at the 7-bit A index
  always_ff @(posedge clk) begin
    em_addr[6:0] <= row_done ? row : 7'h00;
    em_wdata[31:16] <= row_done ? next_score : 16'h0000;
    em_wdata[6:0] <= row_done ? next_b : 7'h00;
  end

  assign em_addr[7] = 1'b0;
  assign em_wdata[15:7] = 9'h000;

endmodule
