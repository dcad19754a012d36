`timescale 1ns/1ps

// one first stage feeds rst and rst_gate
bind tmu_reset_offset_tb.dut.u_reset_sync tmu_first_stage_offset #(.INSTANCE(0)) u_first_stage_offset (
  .clk         (clk),
  .data_in     (rst_n),
  .stage_first (stage_first)
);
