`timescale 1ns/1ps

// internal checkers, active on the RTL alone, since a flattened netlist keeps none of these modules
bind tmu_sim_lane tmu_tb_lane_probe u_tail_probe (
  .clk          (clk),
  .last_product (product_valid & product_last)
);

bind tmu_topr tmu_tb_topr_check u_check (
  .clk         (clk),
  .rst         (rst),
  .clear       (clear),
  .edge_valid  (edge_valid),
  .edge_score  (edge_score),
  .edge_a      (edge_a),
  .edge_last   (edge_last),
  .list_ready  (list_ready),
  .list_count  (list_count),
  .list_a      (list_a),
  .entry_valid (entry_valid),
  .entry_score (entry_score)
);

bind tmu_merge tmu_tb_tail_check u_tail_check (
  .clk          (clk),
  .rst          (rst),
  .list_ready   (list_ready),
  .start        (start),
  .running      (running),
  .finished     (finished),
  .pair_count   (pair_now),
  .act_rd_valid (act_rd_valid)
);

bind tmu_sram_a tmu_tb_sram_request u_test_mode_request (.clk(clk), .ce(ce), .test_mode(test_mode));
bind tmu_sram_b tmu_tb_sram_request u_test_mode_request (.clk(clk), .ce(ce), .test_mode(test_mode));
bind tmu_sram_w tmu_tb_sram_request u_test_mode_request (.clk(clk), .ce(ce), .test_mode(test_mode));

// macro instances keep their names through flattening, so this check also runs on netlists
bind fakeram_256x128 tmu_tb_sram_check u_test_mode_check (.clk(clk), .ce_in(ce_in), .test_mode(tmu_tb.test_mode));
bind fakeram7_128x64 tmu_tb_sram_check u_test_mode_check (.clk(clk), .ce_in(ce_in), .test_mode(tmu_tb.test_mode));
bind fakeram7_256x32 tmu_tb_sram_check u_test_mode_check (.clk(clk), .ce_in(ce_in), .test_mode(tmu_tb.test_mode));
