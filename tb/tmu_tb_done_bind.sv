`timescale 1ns/1ps

bind tmu_sequencer tmu_tb_done_check u_done_check (
  .clk        (clk),
  .rst        (rst),
  .merge_done (merge_done),
  .core_done  (core_done)
);
