module tmu_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_gate,
  input  logic       scan_en,

  input  logic       run_request,
  input  logic [8:0] shadow_tokens,
  input  logic [6:0] shadow_merge,
  input  logic [4:0] shadow_beats,
  input  logic [7:0] shadow_layers,
  input  logic       shadow_new_seq,
  input  logic [15:0] shadow_threshold,
  output logic       core_busy,
  output logic       core_done,
  output logic [8:0] result_tokens,
  output logic [7:0] result_layers,
  output logic       result_key_error,

  output logic       parity,
  output logic       next_parity,
  output logic [8:0] n_tokens,
  output logic [6:0] merge_r,
  output logic [4:0] merge_beats,
  output logic [15:0] threshold,
  output logic       size_init,

  output logic       key_start,
  input  logic       key_done,
  input  logic       key_error,
  output logic       similarity_start,
  output logic       topr_clear,
  input  logic       merge_done,
  input  logic [8:0] merge_n_out
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_KEYS,
    STATE_LAYER,
    STATE_DONE
  } state_t;

  state_t     state;
  logic       run_start;
  logic [7:0] run_layers;
  logic [7:0] layers_completed;
  logic [7:0] layers_next;
  logic       key_error_seen;
  logic       run_end;

  assign run_start = (state == STATE_IDLE) & run_request;
  assign layers_next = layers_completed + 8'd1;
  assign run_end = (layers_next == run_layers) | (merge_n_out < 9'd2);

  // run and layer control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      parity <= 1'b0;
      size_init <= 1'b0;
      key_start <= 1'b0;
      similarity_start <= 1'b0;
      topr_clear <= 1'b0;
      layers_completed <= 8'd0;
      key_error_seen <= 1'b0;
    end else begin
      key_start <= 1'b0;
      similarity_start <= 1'b0;
      topr_clear <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (run_start) begin
            state <= STATE_KEYS;
            core_busy <= 1'b1;
            key_start <= 1'b1;
            topr_clear <= 1'b1;
            size_init <= shadow_new_seq;
            layers_completed <= 8'd0;
            key_error_seen <= 1'b0;
            if (shadow_new_seq) begin
              parity <= 1'b0;
            end
          end
        end

        STATE_KEYS: begin
          if (key_done) begin
            state <= STATE_LAYER;
            similarity_start <= 1'b1;
            key_error_seen <= key_error_seen | key_error;
          end
        end

        STATE_LAYER: begin
          if (merge_done) begin
            parity <= ~parity;
            size_init <= 1'b0;
            layers_completed <= layers_next;
            if (run_end) begin
              state <= STATE_DONE;
              core_done <= 1'b1;
            end else begin
              state <= STATE_KEYS;
              key_start <= 1'b1;
              topr_clear <= 1'b1;
            end
          end
        end

        STATE_DONE: begin
          if (!run_request) begin
            state <= STATE_IDLE;
            core_busy <= 1'b0;
            core_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // parity at the next edge, for the memory requests
  always_comb begin
    next_parity = parity;
    if (rst | (run_start & shadow_new_seq)) begin
      next_parity = 1'b0;
    end else if ((state == STATE_LAYER) & merge_done) begin
      next_parity = ~parity;
    end
  end

  // run configuration and token count of the current layer
  logic tokens_load;
  logic tokens_clk;
  logic config_load;
  logic config_clk;

  assign tokens_load = rst_gate | run_start | ((state == STATE_LAYER) & merge_done);
  assign config_load = run_start;

  tmu_clock_gate u_tokens_gate (
    .clk         (clk),
    .enable      (tokens_load),
    .test_enable (scan_en),
    .gated_clk   (tokens_clk)
  );

  tmu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge tokens_clk) begin
    if (rst) begin
      n_tokens <= 9'd0;
    end else if (run_start) begin
      n_tokens <= shadow_tokens;
    end else begin
      n_tokens <= merge_n_out;
    end
  end

  always_ff @(posedge config_clk) begin
    run_layers <= shadow_layers;
    merge_r <= shadow_merge;
    merge_beats <= shadow_beats;
    threshold <= shadow_threshold;
  end

  // the result has no reset, so it stays stable while the fabric samples it during a core reset
  logic result_load;
  logic result_clk;

  assign result_load = (state == STATE_LAYER) & merge_done & run_end;

  tmu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_tokens <= merge_n_out;
    result_layers <= layers_next;
    result_key_error <= key_error_seen;
  end

endmodule
