`timescale 1ns/1ps

// memory wrappers, read formed from the macro pins
bind tmu_sram_a tmu_tb_memory_gate_check #(.MACROS(1)) u_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (u_macro_gate.gated_clk),
  .read_clk  (u_read_gate.gated_clk),
  .macro_ce  (u_macro.ce_in),
  .macro_we  (u_macro.we_in)
);

bind tmu_sram_b tmu_tb_memory_gate_check #(.MACROS(2)) u_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (u_macro_gate.gated_clk),
  .read_clk  (u_read_gate.gated_clk),
  .macro_ce  ({g_half[1].u_macro.ce_in, g_half[0].u_macro.ce_in}),
  .macro_we  ({g_half[1].u_macro.we_in, g_half[0].u_macro.we_in})
);

bind tmu_sram_w tmu_tb_memory_gate_check #(.MACROS(1)) u_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .ce        (ce),
  .macro_clk (u_macro_gate.gated_clk),
  .read_clk  (u_read_gate.gated_clk),
  .macro_ce  (u_macro.ce_in),
  .macro_we  (u_macro.we_in)
);

// merge engine groups
bind tmu_merge tmu_tb_group_gate_check #(.GROUP("layer")) u_layer_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (layer_load),
  .gated_clk (u_layer_gate.gated_clk)
);

bind tmu_merge_request tmu_tb_group_gate_check #(.GROUP("history")) u_history_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (history_load),
  .gated_clk (u_history_gate.gated_clk)
);

bind tmu_merge_size tmu_tb_group_gate_check #(.GROUP("take_a")) u_take_a_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (take_a_load),
  .gated_clk (u_take_a_gate.gated_clk)
);

bind tmu_merge_size tmu_tb_group_gate_check #(.GROUP("take_b")) u_take_b_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (take_b_load),
  .gated_clk (u_take_b_gate.gated_clk)
);

bind tmu_merge_size tmu_tb_group_gate_check #(.GROUP("record")) u_record_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (record_load),
  .gated_clk (u_record_gate.gated_clk)
);

bind tmu_merge_divide tmu_tb_group_gate_check #(.GROUP("operand")) u_operand_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (operand_load),
  .gated_clk (u_operand_gate.gated_clk)
);

bind tmu_merge_divide tmu_tb_group_gate_check #(.GROUP("shift")) u_shift_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (shift_load),
  .gated_clk (u_shift_gate.gated_clk)
);

bind tmu_merge_divide tmu_tb_group_gate_check #(.GROUP("aligned")) u_aligned_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (aligned_load),
  .gated_clk (u_aligned_gate.gated_clk)
);

bind tmu_merge_divide tmu_tb_group_gate_check #(.GROUP("quotient")) u_quotient_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (quotient_load),
  .gated_clk (u_quotient_gate.gated_clk)
);

bind tmu_gather_build tmu_tb_group_gate_check #(.GROUP("merged")) u_merged_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (merged_load),
  .gated_clk (u_merged_gate.gated_clk)
);

bind tmu_gather_build tmu_tb_group_gate_check #(.GROUP("token")) u_token_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (token_load),
  .gated_clk (u_token_gate.gated_clk)
);

bind tmu_gather_build tmu_tb_group_gate_check #(.GROUP("built")) u_built_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (built_load),
  .gated_clk (u_built_gate.gated_clk)
);

bind tmu_gather_stream tmu_tb_group_gate_check #(.GROUP("read_index")) u_read_index_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (read_index_load),
  .gated_clk (u_read_index_gate.gated_clk)
);

bind tmu_gather_stream tmu_tb_group_gate_check #(.GROUP("buffer")) u_buffer_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (buffer_load),
  .gated_clk (u_buffer_gate.gated_clk)
);

// sequencer groups
bind tmu_sequencer tmu_tb_group_gate_check #(.GROUP("tokens")) u_tokens_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (tokens_load),
  .gated_clk (u_tokens_gate.gated_clk)
);

bind tmu_sequencer tmu_tb_group_gate_check #(.GROUP("config")) u_config_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (config_load),
  .gated_clk (u_config_gate.gated_clk)
);

bind tmu_sequencer tmu_tb_group_gate_check #(.GROUP("result")) u_result_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (result_load),
  .gated_clk (u_result_gate.gated_clk)
);

// similarity lane stages
bind tmu_sim_lane tmu_tb_group_gate_check #(.GROUP("dot")) u_dot_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (dot_load),
  .gated_clk (u_dot_gate.gated_clk)
);

bind tmu_sim_lane tmu_tb_group_gate_check #(.GROUP("scale")) u_scale_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (scale_load),
  .gated_clk (u_scale_gate.gated_clk)
);

bind tmu_sim_lane tmu_tb_group_gate_check #(.GROUP("pair")) u_pair_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (pair_load),
  .gated_clk (u_pair_gate.gated_clk)
);

bind tmu_sim_lane tmu_tb_group_gate_check #(.GROUP("score")) u_score_gate_check (
  .clk       (clk),
  .scan_en   (scan_en),
  .load      (score_load),
  .gated_clk (u_score_gate.gated_clk)
);

// checker count
bind tmu tmu_tb_gate_summary u_gate_summary (.clk (clk));
