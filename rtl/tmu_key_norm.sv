module tmu_key_norm (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_gate,
  input  logic         scan_en,
  input  logic         start,
  input  logic [8:0]   n_tokens,
  input  logic         size_init,
  output logic         busy,
  output logic         done,
  output logic         key_error,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [127:0] key_data,
  input  logic         key_last,
  output logic [3:0]   a_ce,
  output logic [3:0]   a_request,
  output logic         a_we,
  output logic [7:0]   a_addr,
  output logic [127:0] a_wdata,
  output logic [15:0]  b_ce,
  output logic [7:0]   b_request,
  output logic         b_we,
  output logic [6:0]   b_addr,
  output logic [127:0] b_wdata,
  output logic         nm_ce,
  output logic         nm_request,
  output logic         nm_we,
  output logic [7:0]   nm_addr,
  output logic [31:0]  nm_wdata,
  input  logic [31:0]  nm_rdata
);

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
  logic [10:0] last_beat;
  logic [7:0]  last_token;
  logic        size_one;

  always_ff @(posedge gclk) begin
    if (start) begin
      last_beat <= 11'({n_tokens, 3'b000} - 12'd1);
      last_token <= 8'(n_tokens - 9'd1);
      size_one <= size_init;
    end
  end

  // key stream, registered before any decode
  logic         accept;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [10:0]  beat_count;
  logic [7:0]   beat_token;
  logic [2:0]   beat_chunk;
  logic         at_last;
  logic         before_last;
  logic         final_accept;
  logic         beat_valid_update;
  logic [10:0]  beat_count_update;

  assign accept = key_valid & key_ready;
  assign beat_token = beat_count[10:3];
  assign beat_chunk = beat_count[2:0];
  assign at_last = beat_count == last_beat;
  assign before_last = beat_count + 11'd1 == last_beat;

  // beat_count trails the handshake by the beat register
  assign final_accept = accept & (beat_valid ? before_last : at_last);

  always_ff @(posedge gclk) begin
    beat_data <= key_data;
    beat_last <= key_last;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
      key_ready <= 1'b0;
      key_error <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      key_ready <= 1'b1;
      key_error <= 1'b0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (final_accept) begin
        key_ready <= 1'b0;
      end
      if (beat_valid & (beat_last != at_last)) begin
        key_error <= 1'b1;
      end
    end
  end

  // beat registers, also decoded ahead for the bank requests
  assign beat_valid_update = ~rst & ~start & accept;
  assign beat_count_update = (rst | start) ? 11'd0 : beat_count + 11'(beat_valid);

  always_ff @(posedge gclk) begin
    beat_valid <= beat_valid_update;
    beat_count <= beat_count_update;
  end

  // key bank writes
  logic beat_is_a;
  logic beat_is_b;

  assign beat_is_a = beat_valid & ~beat_token[0];
  assign beat_is_b = beat_valid & beat_token[0];
  assign a_ce = beat_is_a ? 4'(4'b0001 << beat_chunk[1:0]) : 4'b0000;
  assign a_we = beat_is_a;
  assign a_addr = beat_is_a ? {beat_token[7:1], beat_chunk[2]} : 8'h00;
  assign a_wdata = beat_is_a ? beat_data : '0;
  assign b_ce = beat_is_b ? 16'(16'b11 << {beat_chunk, 1'b0}) : 16'h0000;
  assign b_we = beat_is_b;
  assign b_addr = beat_is_b ? beat_token[7:1] : 7'h00;
  assign b_wdata = beat_is_b ? beat_data : '0;

  // bank requests from the next beat registers
  logic        beat_valid_next;
  logic [10:0] beat_count_next;
  logic        next_is_a;
  logic        next_is_b;

  assign beat_valid_next = gate_enable ? beat_valid_update : beat_valid;
  assign beat_count_next = gate_enable ? beat_count_update : beat_count;
  assign next_is_a = beat_valid_next & ~beat_count_next[3];
  assign next_is_b = beat_valid_next & beat_count_next[3];
  assign a_request = next_is_a ? 4'(4'b0001 << beat_count_next[1:0]) : 4'b0000;
  assign b_request = next_is_b ? 8'(8'b1 << beat_count_next[2:0]) : 8'h00;

  // beat pipeline flags
  logic square_valid;
  logic square_first;
  logic square_end;
  logic partial_valid;
  logic partial_first;
  logic partial_end;

  always_ff @(posedge gclk) begin
    if (rst) begin
      square_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      square_valid <= beat_valid;
      partial_valid <= square_valid;
    end
  end

  always_ff @(posedge gclk) begin
    square_first <= beat_chunk == 3'd0;
    square_end <= beat_chunk == 3'd7;
    partial_first <= square_first;
    partial_end <= square_end;
  end

  // squares and the first carry-save level
  // the carry-propagate add is left to the token accumulator. the first level of the carry-save
  // tree (four 4:2 compressors, two full-adder levels) follows the 8-bit squares ahead of the
  // square register, which keeps the next stage at four full-adder levels. every word in the
  // tree is a sum of squares (at most 2^18), so no carry leaves bit 18
  typedef struct packed {
    logic [18:0] sum;
    logic [18:0] carry;
  } carry_save_t;

  function automatic carry_save_t add_three(logic [18:0] a, logic [18:0] b, logic [18:0] c);
    carry_save_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic carry_save_t add_four(logic [18:0] a, logic [18:0] b, logic [18:0] c, logic [18:0] d);
    carry_save_t first;
    first = add_three(a, b, c);
    return add_three(first.sum, first.carry, d);
  endfunction

  logic [15:0][14:0] square_value;
  logic [15:0][18:0] square_word;
  carry_save_t [3:0] level_one;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      square_value[i] = 15'($signed(beat_data[8*i +: 8]) * $signed(beat_data[8*i +: 8]));
      square_word[i] = {4'd0, square_value[i]};
    end
    for (int g = 0; g < 4; g++) begin
      level_one[g] = add_four(square_word[4*g], square_word[4*g+1], square_word[4*g+2], square_word[4*g+3]);
    end
  end

  // a level-one pair sums four squares (at most 2^16), so neither word sets a bit above 15. the
  // carry word never sets bit 0, which a carry leaves, nor bit 2, since bit 1 of every square is
  // zero. those bits are not stored
  logic [3:0][15:0] square_sum;
  logic [3:0][13:0] square_carry;

  always_ff @(posedge gclk) begin
    for (int g = 0; g < 4; g++) begin
      square_sum[g] <= level_one[g].sum[15:0];
      square_carry[g] <= {level_one[g].carry[15:3], level_one[g].carry[1]};
    end
  end

  // carry-save sum of the four level-one pairs
  carry_save_t [3:0] square_pair;
  carry_save_t [1:0] level_two;
  carry_save_t       level_three;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      square_pair[g].sum = {3'd0, square_sum[g]};
      square_pair[g].carry = {3'd0, square_carry[g][13:1], 1'b0, square_carry[g][0], 1'b0};
    end
    for (int g = 0; g < 2; g++) begin
      level_two[g] = add_four(square_pair[2*g].sum, square_pair[2*g].carry, square_pair[2*g+1].sum, square_pair[2*g+1].carry);
    end
    level_three = add_four(level_two[0].sum, level_two[0].carry, level_two[1].sum, level_two[1].carry);
  end

  // the tree never sets bit 18 of either word, nor bits 1 and 0 of the carry word, so
  // those bits are not stored
  logic [17:0] partial_sum;
  logic [17:2] partial_carry;

  always_ff @(posedge gclk) begin
    partial_sum <= level_three.sum[17:0];
    partial_carry <= level_three.carry[17:2];
  end

  // sum of squares over the token
  logic [21:0] square_total;
  logic [21:0] running_total;
  logic [21:0] next_total;
  logic [21:0] token_sum;
  logic        sum_valid;
  logic [15:0] size_read;
  logic [15:0] sum_size;

  assign running_total = partial_first ? 22'd0 : square_total;
  assign next_total = running_total + 22'(partial_sum) + 22'({partial_carry, 2'b00});

  always_ff @(posedge gclk) begin
    if (partial_valid) begin
      square_total <= next_total;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid & partial_end;
    end
  end

  // take the size here, before the next token's size read returns
  always_ff @(posedge gclk) begin
    if (partial_valid & partial_end) begin
      token_sum <= next_total;
      sum_size <= size_one ? 16'd1 : size_read;
    end
  end

  // leading-pair normalization
  logic [3:0]  pair_shift;
  logic [7:0]  normalized;
  logic        shift_valid;
  logic [7:0]  table_index;
  logic [3:0]  table_shift;
  logic        zero_key;
  logic [15:0] table_size;

  always_comb begin
    pair_shift = 4'd10;
    for (int k = 0; k <= 10; k++) begin
      if (token_sum[2*k +: 2] != 2'b00) begin
        pair_shift = 4'(10 - k);
      end
    end
  end

  assign normalized = 8'((token_sum << {pair_shift, 1'b0}) >> 14);

  always_ff @(posedge gclk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= sum_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      table_index <= normalized;
      table_shift <= pair_shift;
      zero_key <= token_sum == 22'd0;
      table_size <= sum_size;
    end
  end

  // reciprocal norm
  logic [11:0] mantissa;
  logic [15:0] rnorm;

  tmu_rnorm_table u_table (
    .index    (table_index),
    .mantissa (mantissa)
  );

  assign rnorm = zero_key ? 16'h0000 : {table_shift, mantissa};

  // norm and size memory, a write before a waiting read
  logic       read_pending;
  logic [7:0] read_token;
  logic [7:0] write_token;
  logic       write_last;
  logic       read_wait1;
  logic       read_wait2;
  logic       read_wait3;
  logic       nm_select;

  assign nm_select = shift_valid | read_pending;
  assign nm_request = gate_enable ? ~rst & nm_select : nm_ce;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (beat_valid & (beat_chunk == 3'd0) & ~size_one) begin
      read_pending <= 1'b1;
    end else if (~shift_valid) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid & (beat_chunk == 3'd0)) begin
      read_token <= beat_token;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | start) begin
      write_token <= '0;
    end else if (shift_valid) begin
      write_token <= write_token + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      nm_ce <= 1'b0;
      nm_we <= 1'b0;
      write_last <= 1'b0;
      done <= 1'b0;
      read_wait1 <= 1'b0;
      read_wait2 <= 1'b0;
      read_wait3 <= 1'b0;
    end else begin
      nm_ce <= nm_select;
      nm_we <= shift_valid;
      write_last <= shift_valid & (write_token == last_token);
      done <= write_last;
      read_wait1 <= ~shift_valid & read_pending;
      read_wait2 <= read_wait1;
      read_wait3 <= read_wait2;
    end
  end

  always_ff @(posedge gclk) begin
    if (shift_valid) begin
      nm_addr <= write_token;
      nm_wdata <= {table_size, rnorm};
    end else if (read_pending) begin
      nm_addr <= read_token;
      nm_wdata <= 32'h0;
    end else begin
      nm_addr <= 8'h00;
      nm_wdata <= 32'h0;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_wait3) begin
      size_read <= nm_rdata[31:16];
    end
  end

endmodule
