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

  // the design drives the block, the mutant sees the same inputs
  tmu_sequencer_design u_design (
    .clk              (clk),
    .rst              (rst),
    .rst_gate         (rst_gate),
    .scan_en          (scan_en),
    .run_request      (run_request),
    .shadow_tokens    (shadow_tokens),
    .shadow_merge     (shadow_merge),
    .shadow_beats     (shadow_beats),
    .shadow_layers    (shadow_layers),
    .shadow_new_seq   (shadow_new_seq),
    .shadow_threshold (shadow_threshold),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .result_tokens    (result_tokens),
    .result_layers    (result_layers),
    .result_key_error (result_key_error),
    .parity           (parity),
    .next_parity      (next_parity),
    .n_tokens         (n_tokens),
    .merge_r          (merge_r),
    .merge_beats      (merge_beats),
    .threshold        (threshold),
    .size_init        (size_init),
    .key_start        (key_start),
    .key_done         (key_done),
    .key_error        (key_error),
    .similarity_start (similarity_start),
    .topr_clear       (topr_clear),
    .merge_done       (merge_done),
    .merge_n_out      (merge_n_out)
  );

  logic       mutant_core_busy;
  logic       mutant_core_done;
  logic [8:0] mutant_result_tokens;
  logic [7:0] mutant_result_layers;
  logic       mutant_result_key_error;
  logic       mutant_parity;
  logic       mutant_next_parity;
  logic [8:0] mutant_n_tokens;
  logic [6:0] mutant_merge_r;
  logic [4:0] mutant_merge_beats;
  logic [15:0] mutant_threshold;
  logic       mutant_size_init;
  logic       mutant_key_start;
  logic       mutant_similarity_start;
  logic       mutant_topr_clear;

  tmu_sequencer_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .rst_gate         (rst_gate),
    .scan_en          (scan_en),
    .run_request      (run_request),
    .shadow_tokens    (shadow_tokens),
    .shadow_merge     (shadow_merge),
    .shadow_beats     (shadow_beats),
    .shadow_layers    (shadow_layers),
    .shadow_new_seq   (shadow_new_seq),
    .shadow_threshold (shadow_threshold),
    .core_busy        (mutant_core_busy),
    .core_done        (mutant_core_done),
    .result_tokens    (mutant_result_tokens),
    .result_layers    (mutant_result_layers),
    .result_key_error (mutant_result_key_error),
    .parity           (mutant_parity),
    .next_parity      (mutant_next_parity),
    .n_tokens         (mutant_n_tokens),
    .merge_r          (mutant_merge_r),
    .merge_beats      (mutant_merge_beats),
    .threshold        (mutant_threshold),
    .size_init        (mutant_size_init),
    .key_start        (mutant_key_start),
    .key_done         (key_done),
    .key_error        (key_error),
    .similarity_start (mutant_similarity_start),
    .topr_clear       (mutant_topr_clear),
    .merge_done       (merge_done),
    .merge_n_out      (merge_n_out)
  );

  // first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // reset in the first cycle, functional mode throughout
  always_comb begin
    assume (!scan_en);
    if (first) begin
      assume (rst & rst_gate);
    end
  end

  // both copies power up alike
  always_comb begin
    if (first) begin
      assume (u_mutant.state == u_design.state);
      assume (u_mutant.layers_completed == u_design.layers_completed);
      assume (u_mutant.key_error_seen == u_design.key_error_seen);
      assume (u_mutant.run_layers == u_design.run_layers);
      assume ({mutant_core_busy, mutant_core_done, mutant_result_tokens, mutant_result_layers, mutant_result_key_error,
               mutant_parity, mutant_n_tokens, mutant_merge_r, mutant_merge_beats, mutant_threshold,
               mutant_size_init, mutant_key_start, mutant_similarity_start, mutant_topr_clear}
              == {core_busy, core_done, result_tokens, result_layers, result_key_error,
                  parity, n_tokens, merge_r, merge_beats, threshold,
                  size_init, key_start, similarity_start, topr_clear});
    end
  end

  // core_done, and every other output so that one block serves both copies
`ifdef MITER
  always_comb begin
    if (!first) begin
      done_equal: assert (mutant_core_done == core_done);
      outputs_equal: assert ({mutant_core_busy, mutant_result_tokens, mutant_result_layers, mutant_result_key_error,
                              mutant_parity, mutant_next_parity, mutant_n_tokens, mutant_merge_r, mutant_merge_beats,
                              mutant_threshold, mutant_size_init, mutant_key_start, mutant_similarity_start,
                              mutant_topr_clear}
                             == {core_busy, result_tokens, result_layers, result_key_error,
                                 parity, next_parity, n_tokens, merge_r, merge_beats,
                                 threshold, size_init, key_start, similarity_start,
                                 topr_clear});
      state_equal: assert ({u_mutant.state, u_mutant.layers_completed, u_mutant.key_error_seen, u_mutant.run_layers}
                           == {u_design.state, u_design.layers_completed, u_design.key_error_seen, u_design.run_layers});
    end
  end
`endif

endmodule
