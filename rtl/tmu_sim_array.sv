module tmu_sim_array #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_gate,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [8:0]            n_tokens,
  input  logic [15:0]           threshold,
  output logic                  busy,
  output logic [3:0]            a_ce,
  output logic [3:0]            a_request,
  output logic [7:0]            a_addr,
  input  logic [3:0][127:0]     a_rdata,
  output logic [7:0]            bp_ce,
  output logic [7:0]            bp_request,
  output logic [7:0][6:0]       bp_addr,
  input  logic [7:0][127:0]     bp_rdata,
  output logic                  nm_ce,
  output logic                  nm_request,
  output logic [7:0]            nm_addr,
  input  logic [31:0]           nm_rdata,
  output logic                  em_ce,
  output logic                  em_request,
  output logic [7:0]            em_addr,
  output logic [31:0]           em_wdata,
  output logic                  edge_valid,
  output logic [15:0]           edge_score,
  output logic [6:0]            edge_a,
  output logic [6:0]            edge_b,
  output logic                  edge_last,
  output logic                  edge_eligible
);

  // schedule copies: lane l requests from copy l, its read data returns three cycles later
  localparam int DEPTH = LANES + 4;
  localparam int READ_DELAY = 3;

  logic gclk;
  logic gate_enable;

  assign gate_enable = rst_gate | start | busy;

  tmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // layer settings
  logic [6:0] last_a;
  logic [7:0] count_b;
  logic [6:0] last_b;

  always_ff @(posedge gclk) begin
    if (start) begin
      last_a <= 7'((n_tokens - 9'd1) >> 1);
      count_b <= 8'(n_tokens >> 1);
      last_b <= 7'((n_tokens >> 1) - 9'd1);
    end
  end

  // schedule: A token, first B index of the round, chunk
  logic       launch;
  logic       run;
  logic [6:0] step_a;
  logic [7:0] step_base;
  logic [2:0] step_chunk;
  logic       round_last;

  assign round_last = 9'(step_base) + 9'(LANES) >= 9'(count_b);

  always_ff @(posedge gclk) begin
    if (rst) begin
      launch <= 1'b0;
      run <= 1'b0;
    end else begin
      launch <= start;
      if (launch) begin
        run <= 1'b1;
      end else if (run & (step_chunk == 3'd7) & round_last & (step_a == last_a)) begin
        run <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      step_a <= '0;
      step_base <= '0;
      step_chunk <= '0;
    end else if (run) begin
      step_chunk <= step_chunk + 3'd1;
      if (step_chunk == 3'd7) begin
        if (round_last) begin
          step_base <= '0;
          step_a <= step_a + 7'd1;
        end else begin
          step_base <= step_base + 8'(LANES);
        end
      end
    end
  end

  logic [DEPTH-1:0]      chain_valid;
  logic [DEPTH-1:0][2:0] chain_chunk;
  logic [DEPTH-1:0][7:0] chain_base;

  assign chain_valid[0] = run;
  assign chain_chunk[0] = step_chunk;
  assign chain_base[0] = step_base;

  always_ff @(posedge gclk) begin
    if (rst) begin
      chain_valid[DEPTH-1:1] <= '0;
    end else begin
      chain_valid[DEPTH-1:1] <= chain_valid[DEPTH-2:0];
    end
  end

  always_ff @(posedge gclk) begin
    chain_chunk[DEPTH-1:1] <= chain_chunk[DEPTH-2:0];
    chain_base[DEPTH-1:1] <= chain_base[DEPTH-2:0];
  end

  // A key reads
  logic [3:0] a_select;

  assign a_select = run ? 4'(4'b0001 << step_chunk[1:0]) : 4'b0000;
  assign a_request = gate_enable ? (rst ? 4'b0000 : a_select) : a_ce;

  always_ff @(posedge gclk) begin
    if (rst) begin
      a_ce <= '0;
    end else begin
      a_ce <= a_select;
    end
  end

  always_ff @(posedge gclk) begin
    a_addr <= run ? {step_a, step_chunk[2]} : 8'h00;
  end

  // B key reads, each bank pair addressed by the lane on it
  logic [LANES-1:0]      request_active;
  logic [LANES-1:0][6:0] request_b;
  logic [7:0]            pair_ce;
  logic [7:0][6:0]       pair_addr;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request_active[l] = chain_valid[l] & (9'(chain_base[l]) + 9'(l) < 9'(count_b));
      request_b[l] = 7'(chain_base[l] + 8'(l));
    end
    for (int p = 0; p < 8; p++) begin
      pair_ce[p] = 1'b0;
      pair_addr[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (request_active[l] & (chain_chunk[l] == 3'(p))) begin
          pair_ce[p] = 1'b1;
          pair_addr[p] = pair_addr[p] | request_b[l];
        end
      end
    end
  end

  assign bp_request = gate_enable ? (rst ? 8'h00 : pair_ce) : bp_ce;

  always_ff @(posedge gclk) begin
    if (rst) begin
      bp_ce <= '0;
    end else begin
      bp_ce <= pair_ce;
    end
  end

  always_ff @(posedge gclk) begin
    bp_addr <= pair_addr;
  end

  // norm reads: lane l in chunk slot l, the next A token in slot 6 of its last round
  logic       norm_b_read;
  logic [6:0] norm_b_token;
  logic       norm_a_read;
  logic [2:0] norm_a_wait;
  logic [15:0] norm_a;
  logic        norm_select;

  assign norm_b_token = 7'(step_base + 8'(step_chunk));
  assign norm_b_read = run & (step_chunk < 3'(LANES)) & (9'(step_base) + 9'(step_chunk) < 9'(count_b));
  assign norm_a_read = run & (step_chunk == 3'd6) & round_last & (step_a != last_a);
  assign norm_select = start | norm_a_read | norm_b_read;
  assign nm_request = gate_enable ? ~rst & norm_select : nm_ce;

  always_ff @(posedge gclk) begin
    if (rst) begin
      nm_ce <= 1'b0;
      norm_a_wait <= '0;
    end else begin
      nm_ce <= norm_select;
      norm_a_wait <= {norm_a_wait[1:0], start | norm_a_read};
    end
  end

  always_ff @(posedge gclk) begin
    if (norm_b_read) begin
      nm_addr <= {norm_b_token, 1'b1};
    end else if (norm_a_read) begin
      nm_addr <= {7'(step_a + 7'd1), 1'b0};
    end else begin
      nm_addr <= 8'h00;
    end
  end

  always_ff @(posedge gclk) begin
    if (norm_a_wait[2]) begin
      norm_a <= nm_rdata[15:0];
    end
  end

  // A delay line
  logic [LANES-1:0][127:0] a_stage;

  always_ff @(posedge gclk) begin
    a_stage[0] <= a_rdata[chain_chunk[READ_DELAY][1:0]];
    for (int l = 1; l < LANES; l++) begin
      a_stage[l] <= a_stage[l-1];
    end
  end

  // lanes behind the crossbar
  logic [LANES-1:0]        score_valid;
  logic [LANES-1:0][15:0]  score;
  logic [LANES-1:0][6:0]   score_b;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [127:0] b_chunk;
    logic         chunk_valid;
    logic [7:0]   chunk_b;

    assign b_chunk = bp_rdata[chain_chunk[l+READ_DELAY]];
    assign chunk_b = chain_base[l+READ_DELAY] + 8'(l);
    assign chunk_valid = chain_valid[l+READ_DELAY] & (9'(chunk_b) < 9'(count_b));

    tmu_sim_lane u_lane (
      .clk         (gclk),
      .rst         (rst),
      .scan_en     (scan_en),
      .b_chunk     (b_chunk),
      .chunk_valid (chunk_valid),
      .chunk_first (chain_chunk[l+READ_DELAY] == 3'd0),
      .chunk_last  (chain_chunk[l+READ_DELAY] == 3'd7),
      .chunk_b     (chunk_b[6:0]),
      .norm_a      (norm_a),
      .norm_b      (nm_rdata[15:0]),
      .a_chunk     (a_stage[l]),
      .score_valid (score_valid[l]),
      .score       (score[l]),
      .score_b     (score_b[l])
    );
  end

  // at most one lane finishes in a cycle
  logic        merged_valid;
  logic [15:0] merged_score;
  logic [6:0]  merged_b;

  always_comb begin
    merged_valid = 1'b0;
    merged_score = '0;
    merged_b = '0;
    for (int l = 0; l < LANES; l++) begin
      merged_valid = merged_valid | score_valid[l];
      merged_score = merged_score | (score_valid[l] ? score[l] : 16'h0);
      merged_b = merged_b | (score_valid[l] ? score_b[l] : 7'h0);
    end
  end

  tmu_row_max u_row_max (
    .clk         (gclk),
    .clock_enable (gate_enable),
    .rst         (rst),
    .clear       (start),
    .last_a      (last_a),
    .last_b      (last_b),
    .score_valid (merged_valid),
    .score       (merged_score),
    .score_b     (merged_b),
    .threshold   (threshold),
    .edge_valid  (edge_valid),
    .edge_score  (edge_score),
    .edge_a      (edge_a),
    .edge_b      (edge_b),
    .edge_last   (edge_last),
    .edge_eligible (edge_eligible),
    .em_ce       (em_ce),
    .em_request  (em_request),
    .em_addr     (em_addr),
    .em_wdata    (em_wdata)
  );

  // busy until the last edge has left
  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (edge_valid & edge_last) begin
      busy <= 1'b0;
    end
  end

endmodule
