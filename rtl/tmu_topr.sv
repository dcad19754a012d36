module tmu_topr (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_gate,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             edge_valid,
  input  logic [15:0]      edge_score,
  input  logic [6:0]       edge_a,
  input  logic             edge_last,
  output logic             list_ready,
  output logic [6:0]       list_count,
  output logic [63:0][6:0] list_a
);

  logic              gated_clk;
  logic [63:0]       entry_valid;
  logic [63:0][15:0] entry_score;
  logic [63:0]       keep;
  logic [63:0]       take_new;

  tmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst_gate | clear | edge_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // entries at or above the new score stay in place
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      keep[k] = entry_valid[k] & ($signed(entry_score[k]) >= $signed(edge_score));
    end
  end

  assign take_new[0] = ~keep[0];

  for (genvar k = 1; k < 64; k++) begin : g_take
    assign take_new[k] = keep[k - 1] & ~keep[k];
  end

  // insert and shift down
  always_ff @(posedge gated_clk) begin
    if (edge_valid & take_new[0]) begin
      entry_score[0] <= edge_score;
      list_a[0] <= edge_a;
    end
  end

  for (genvar k = 1; k < 64; k++) begin : g_entry
    always_ff @(posedge gated_clk) begin
      if (edge_valid) begin
        if (take_new[k]) begin
          entry_score[k] <= edge_score;
          list_a[k] <= edge_a;
        end else if (~keep[k]) begin
          entry_score[k] <= entry_score[k - 1];
          list_a[k] <= list_a[k - 1];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | clear) begin
      entry_valid <= '0;
      list_count <= '0;
      list_ready <= 1'b0;
    end else if (edge_valid) begin
      entry_valid <= {entry_valid[62:0], 1'b1};
      if (list_count != 7'd64) begin
        list_count <= list_count + 7'd1;
      end
      if (edge_last) begin
        list_ready <= 1'b1;
      end
    end
  end

endmodule
