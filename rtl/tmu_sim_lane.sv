module tmu_sim_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] b_chunk,
  input  logic         chunk_valid,
  input  logic         chunk_first,
  input  logic         chunk_last,
  input  logic [6:0]   chunk_b,
  input  logic [15:0]  norm_a,
  input  logic [15:0]  norm_b,
  input  logic [127:0] a_chunk,
  output logic         score_valid,
  output logic [15:0]  score,
  output logic [6:0]   score_b
);

  // the inverted sign terms add 2^22 - 2^15 over a round, so each sum starts at 2^15 - 2^22
  localparam logic [22:0] DOT_OFFSET = 23'h408000;

  // bits that the output rows of tmu_sim_compress can set, from those of its input rows
  // every stage register below stores only these bits and ties the rest to zero
  function automatic logic [127:0][45:0] compressed_live(logic [127:0][45:0] live_in, int rows, int width, int left);
    logic [127:0][45:0] live;
    logic [127:0][45:0] next;
    logic [45:0]        width_mask;
    logic [45:0]        x;
    logic [45:0]        y;
    logic [45:0]        z;
    int                 count;
    live = live_in;
    count = rows;
    width_mask = {46{1'b1}} >> (46 - width);
    while (count > left) begin
      next = '0;
      for (int group = 0; group < count / 3; group++) begin
        x = live[3*group];
        y = live[3*group+1];
        z = live[3*group+2];
        next[2*group] = x | y | z;
        next[2*group+1] = width_mask & (((x & y) | (x & z) | (y & z)) << 1);
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next[2*(count/3)+rest] = live[3*(count/3)+rest];
      end
      live = next;
      count = (count / 3) * 2 + count % 3;
    end
    return live;
  endfunction

  function automatic logic [127:0][45:0] product_live();
    logic [127:0][45:0] live;
    live = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 16; i++) begin
        live[16*j+i] = 46'hff << j;
      end
    end
    return compressed_live(live, 128, 20, 18);
  endfunction

  // the accumulator rows feed back, so they start from every bit and shrink until they repeat
  function automatic logic [127:0][45:0] sum_live(logic [127:0][45:0] product);
    logic [127:0][45:0] live;
    logic [127:0][45:0] next;
    logic [127:0][45:0] rows;
    live = '0;
    next = '0;
    for (int r = 0; r < 4; r++) begin
      next[r] = 46'h7fffff;
    end
    while (next != live) begin
      live = next;
      rows = '0;
      for (int r = 0; r < 18; r++) begin
        rows[r] = product[r] & 46'hfffff;
      end
      rows[18] = 46'(DOT_OFFSET) | live[0];
      for (int r = 1; r < 4; r++) begin
        rows[18+r] = live[r];
      end
      next = compressed_live(rows, 22, 23, 4);
    end
    return live;
  endfunction

  function automatic logic [127:0][45:0] norm_live();
    logic [127:0][45:0] live;
    live = '0;
    for (int j = 0; j < 12; j++) begin
      live[j] = 46'hfff << j;
    end
    return compressed_live(live, 12, 24, 2);
  endfunction

  function automatic logic [127:0][45:0] scale_live();
    logic [127:0][45:0] live;
    live = '0;
    for (int j = 0; j < 24; j++) begin
      live[j] = 46'h7fffff << j;
    end
    live[24] = 46'hffffff << 22;
    live[25] = 46'h400000;
    return compressed_live(live, 26, 46, 6);
  endfunction

  // product_held[17][17] never sets either, since it needs bit 15 of two carry rows to be
  // both equal and different, but this rule does not follow that and the bit stays stored
  localparam logic [127:0][45:0] PRODUCT_LIVE = product_live();
  localparam logic [127:0][45:0] SUM_LIVE = sum_live(PRODUCT_LIVE);
  localparam logic [127:0][45:0] NORM_LIVE = norm_live();
  localparam logic [127:0][45:0] SCALE_LIVE = scale_live();
  localparam logic [127:0][45:0] PAIR_LIVE = compressed_live(SCALE_LIVE, 6, 46, 2);

  // input register, a_chunk arrives from the delay line one cycle after b_chunk
  logic [127:0] b_data;
  logic         input_valid;
  logic         input_first;
  logic         input_last;
  logic [6:0]   round_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_data <= b_chunk;
    input_first <= chunk_first;
    input_last <= chunk_last;
    if (chunk_last) begin
      round_b <= chunk_b;
    end
  end

  // signed partial products, inverted sign terms
  // rows of one shift are compressed together, so every row spans few bits
  logic [127:0][19:0] partial;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 16; i++) begin
        partial[16*j+i] = '0;
        for (int k = 0; k < 8; k++) begin
          partial[16*j+i][j+k] = (a_chunk[8*i+k] & b_data[8*i+j]) ^ ((j == 7) != (k == 7));
        end
      end
    end
  end

  // products compressed to eighteen rows
  logic [17:0][19:0] product_rows;
  logic [17:0][19:0] product_held;
  logic              product_valid;
  logic              product_first;
  logic              product_last;

  tmu_sim_compress #(
    .ROWS  (128),
    .WIDTH (20),
    .LEFT  (18)
  ) u_products (
    .rows_in  (partial),
    .rows_out (product_rows)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  for (genvar r = 0; r < 18; r++) begin : product_row
    for (genvar b = 0; b < 20; b++) begin : product_bit
      if (PRODUCT_LIVE[r][b]) begin : held
        always_ff @(posedge clk) begin
          product_held[r][b] <= product_rows[r][b];
        end
      end else begin : zero
        assign product_held[r][b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_first <= input_first;
    product_last <= input_last;
  end

  // accumulator held as four redundant rows
  logic [21:0][22:0] sum_rows;
  logic [3:0][22:0]  sum_next;
  logic [3:0][22:0]  sum_held;
  logic              sum_done;

  always_comb begin
    for (int r = 0; r < 18; r++) begin
      sum_rows[r] = 23'(product_held[r]);
    end
    sum_rows[18] = product_first ? DOT_OFFSET : sum_held[0];
    for (int r = 1; r < 4; r++) begin
      sum_rows[18+r] = product_first ? 23'h0 : sum_held[r];
    end
  end

  tmu_sim_compress #(
    .ROWS  (22),
    .WIDTH (23),
    .LEFT  (4)
  ) u_accumulate (
    .rows_in  (sum_rows),
    .rows_out (sum_next)
  );

  for (genvar r = 0; r < 4; r++) begin : sum_row
    for (genvar b = 0; b < 23; b++) begin : sum_bit
      if (SUM_LIVE[r][b]) begin : held
        always_ff @(posedge clk) begin
          sum_held[r][b] <= sum_next[r][b];
        end
      end else begin : zero
        assign sum_held[r][b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid & product_last;
    end
  end

  // mantissa product of both reciprocal norms
  logic [11:0]       mantissa_a;
  logic [11:0]       mantissa_b;
  logic [4:0]        shift_sum;
  logic [11:0][23:0] norm_rows;
  logic [1:0][23:0]  norm_pair;
  logic [1:0][23:0]  norm_pair_held;
  logic [4:0]        shift_held;
  logic [23:0]       norm_product;
  logic [4:0]        norm_shift;

  always_ff @(posedge clk) begin
    if (chunk_first) begin
      mantissa_a <= norm_a[11:0];
      mantissa_b <= norm_b[11:0];
      shift_sum <= 5'(norm_a[15:12]) + 5'(norm_b[15:12]);
    end
  end

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      norm_rows[j] = mantissa_b[j] ? 24'(mantissa_a) << j : 24'h0;
    end
  end

  tmu_sim_compress #(
    .ROWS  (12),
    .WIDTH (24),
    .LEFT  (2)
  ) u_norms (
    .rows_in  (norm_rows),
    .rows_out (norm_pair)
  );

  for (genvar r = 0; r < 2; r++) begin : norm_row
    for (genvar b = 0; b < 24; b++) begin : norm_bit
      if (NORM_LIVE[r][b]) begin : held
        always_ff @(posedge clk) begin
          norm_pair_held[r][b] <= norm_pair[r][b];
        end
      end else begin : zero
        assign norm_pair_held[r][b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_held <= 5'd20 - shift_sum;
    norm_product <= norm_pair_held[0] + norm_pair_held[1];
    norm_shift <= shift_held;
  end

  // dot product, one carry-propagate add per round
  logic [23:0]      scale_factor;
  logic [4:0]       scale_shift;
  logic [1:0][22:0] sum_pair;
  logic [22:0]      dot;
  logic             dot_valid;
  logic             dot_load;
  logic             dot_clk;

  always_ff @(posedge clk) begin
    if (product_valid & product_last) begin
      scale_factor <= norm_product;
      scale_shift <= norm_shift;
    end
  end

  tmu_sim_compress #(
    .ROWS  (4),
    .WIDTH (23),
    .LEFT  (2)
  ) u_dot (
    .rows_in  (sum_held),
    .rows_out (sum_pair)
  );

  assign dot_load = sum_done;

  tmu_clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (dot_load),
    .test_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot <= sum_pair[0] + sum_pair[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= sum_done;
    end
  end

  // scaling rows, with the dot product in offset binary and 2^22 times the factor subtracted
  // the signed product stays below 2^45 in size, so 46 bits hold it
  logic [22:0]       dot_offset;
  logic [25:0][45:0] scale_rows;
  logic [5:0][45:0]  scale_partial;
  logic [5:0][45:0]  scale_held;
  logic              scale_valid;
  logic              scale_load;
  logic              scale_clk;

  assign dot_offset = {~dot[22], dot[21:0]};

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      scale_rows[j] = scale_factor[j] ? 46'(dot_offset) << j : 46'h0;
    end
    scale_rows[24] = {~scale_factor, 22'h0};
    scale_rows[25] = 46'h400000;
  end

  tmu_sim_compress #(
    .ROWS  (26),
    .WIDTH (46),
    .LEFT  (6)
  ) u_scale (
    .rows_in  (scale_rows),
    .rows_out (scale_partial)
  );

  assign scale_load = dot_valid;

  tmu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  for (genvar r = 0; r < 6; r++) begin : scale_row
    for (genvar b = 0; b < 46; b++) begin : scale_bit
      if (SCALE_LIVE[r][b]) begin : held
        always_ff @(posedge scale_clk) begin
          scale_held[r][b] <= scale_partial[r][b];
        end
      end else begin : zero
        assign scale_held[r][b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= dot_valid;
    end
  end

  // scaled product in carry-save form
  logic [1:0][45:0] product_pair;
  logic [1:0][45:0] product_pair_held;
  logic             pair_valid;
  logic             pair_load;
  logic             pair_clk;

  tmu_sim_compress #(
    .ROWS  (6),
    .WIDTH (46),
    .LEFT  (2)
  ) u_final (
    .rows_in  (scale_held),
    .rows_out (product_pair)
  );

  assign pair_load = scale_valid;

  tmu_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : pair_row
    for (genvar b = 0; b < 46; b++) begin : pair_bit
      if (PAIR_LIVE[r][b]) begin : held
        always_ff @(posedge pair_clk) begin
          product_pair_held[r][b] <= product_pair[r][b];
        end
      end else begin : zero
        assign product_pair_held[r][b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= scale_valid;
    end
  end

  // score, the shift drops at least ten bits
  logic [35:0] scaled_top;
  logic        score_load;
  logic        score_clk;

  assign scaled_top = 36'((product_pair_held[0] + product_pair_held[1]) >> 10);
  assign score_load = pair_valid;

  tmu_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_load),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= 16'(scaled_top >> scale_shift);
    score_b <= round_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= pair_valid;
    end
  end

endmodule
