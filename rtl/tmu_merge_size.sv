module tmu_merge_size (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [6:0]       pair_count,
  input  logic [63:0][6:0] list_a,
  output logic             edge_request,
  output logic             edge_write,
  output logic [7:0]       edge_address,
  output logic [31:0]      edge_wdata,
  input  logic             edge_grant,
  input  logic [6:0]       edge_b,
  output logic             nm_ce,
  output logic             nm_request,
  output logic             nm_we,
  output logic [7:0]       nm_addr,
  output logic [31:0]      nm_wdata,
  input  logic [31:0]      nm_rdata,
  output logic             mark_valid,
  output logic [6:0]       mark_index,
  output logic [6:0]       record_count,
  output logic             sizes_done
);

  typedef enum logic [3:0] {
    IDLE,
    EDGE,
    WAIT_A1,
    WAIT_A2,
    TAKE_A,
    WAIT_B1,
    WAIT_B2,
    TAKE_B,
    HAND
  } state_t;

  state_t      state;
  logic [6:0]  pair;
  logic [6:0]  pair_a;
  logic [6:0]  pair_b;
  logic [15:0] size_a;
  logic [15:0] size_b;
  logic        edge_want;
  logic        edge_take;

  logic        divide_start;
  logic        divide_active;
  logic        divide_busy;
  logic [6:0]  divide_b;
  logic [11:0] code_a;
  logic [11:0] code_b;

  logic        record_pending;
  logic [31:0] record_word;

  // the record write goes ahead of the next edge read
  assign pair_a = list_a[pair[5:0]];
  assign edge_want = (state == EDGE) & (pair != pair_count);
  assign edge_request = record_pending | edge_want;
  assign edge_write = record_pending;
  assign edge_address = record_pending ? {1'b1, record_count} : {1'b0, pair_a};
  assign edge_wdata = record_pending ? record_word : 32'd0;
  assign edge_take = edge_grant & edge_want & ~record_pending;

  // per pair: read the edge and size A, read size B, write the sum back
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pair <= '0;
      sizes_done <= 1'b0;
    end else if (start) begin
      state <= EDGE;
      pair <= '0;
      sizes_done <= 1'b0;
    end else begin
      case (state)
        EDGE: begin
          if (pair == pair_count) begin
            state <= IDLE;
            sizes_done <= 1'b1;
          end else if (edge_take) begin
            state <= WAIT_A1;
          end
        end
        WAIT_A1: state <= WAIT_A2;
        WAIT_A2: state <= TAKE_A;
        TAKE_A: state <= WAIT_B1;
        WAIT_B1: state <= WAIT_B2;
        WAIT_B2: state <= TAKE_B;
        TAKE_B: state <= HAND;
        HAND: begin
          if (~divide_active) begin
            state <= EDGE;
            pair <= pair + 7'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  logic take_a_load;
  logic take_a_clk;
  logic take_b_load;
  logic take_b_clk;

  assign take_a_load = state == TAKE_A;
  assign take_b_load = state == TAKE_B;

  tmu_clock_gate u_take_a_gate (
    .clk         (clk),
    .enable      (take_a_load),
    .test_enable (scan_en),
    .gated_clk   (take_a_clk)
  );

  tmu_clock_gate u_take_b_gate (
    .clk         (clk),
    .enable      (take_b_load),
    .test_enable (scan_en),
    .gated_clk   (take_b_clk)
  );

  always_ff @(posedge take_a_clk) begin
    pair_b <= edge_b;
    size_a <= nm_rdata[31:16];
  end

  always_ff @(posedge take_b_clk) begin
    size_b <= nm_rdata[31:16];
  end

  // size memory port
  assign nm_request = ~rst & (edge_take | (state == TAKE_A) | (state == TAKE_B));

  always_ff @(posedge clk) begin
    if (rst) begin
      nm_ce <= 1'b0;
      nm_we <= 1'b0;
      nm_addr <= '0;
      nm_wdata <= '0;
    end else if (edge_take) begin
      nm_ce <= 1'b1;
      nm_we <= 1'b0;
      nm_addr <= {pair_a, 1'b0};
      nm_wdata <= '0;
    end else if (state == TAKE_A) begin
      nm_ce <= 1'b1;
      nm_we <= 1'b0;
      nm_addr <= {edge_b, 1'b1};
      nm_wdata <= '0;
    end else if (state == TAKE_B) begin
      nm_ce <= 1'b1;
      nm_we <= 1'b1;
      nm_addr <= {pair_b, 1'b1};
      nm_wdata <= {size_a + nm_rdata[31:16], nm_rdata[15:0]};
    end else begin
      nm_ce <= 1'b0;
      nm_we <= 1'b0;
      nm_addr <= '0;
      nm_wdata <= '0;
    end
  end

  assign mark_valid = edge_take;
  assign mark_index = pair_a;

  // weights
  assign divide_start = (state == HAND) & ~divide_active;

  tmu_merge_divide u_divide (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (divide_start),
    .size_a   (size_a),
    .size_b   (size_b),
    .busy     (divide_busy),
    .code_a   (code_a),
    .code_b   (code_b)
  );

  always_ff @(posedge clk) begin
    if (rst | start) begin
      divide_active <= 1'b0;
      record_pending <= 1'b0;
      record_count <= '0;
    end else begin
      if (divide_start) begin
        divide_active <= 1'b1;
      end else if (divide_active & ~divide_busy & ~record_pending) begin
        divide_active <= 1'b0;
        record_pending <= 1'b1;
      end
      if (record_pending & edge_grant) begin
        record_pending <= 1'b0;
        record_count <= record_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_b <= pair_b;
    end
  end

  logic record_load;
  logic record_clk;

  assign record_load = divide_active & ~divide_busy & ~record_pending;

  tmu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_word <= {code_a, code_b, divide_b, 1'b1};
  end

endmodule
