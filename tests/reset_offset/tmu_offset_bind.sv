`timescale 1ns/1ps

// rst and rst_gate from two synchronizers, each with a first stage of its own
bind tmu_reset_offset_tb.dut.u_reset_sync.u_sync tmu_first_stage_offset #(.INSTANCE(0)) u_first_stage_offset (
  .clk         (clk),
  .data_in     (data_in),
  .stage_first (stage_first)
);

bind tmu_reset_offset_tb.dut.u_reset_sync.u_gate_sync tmu_first_stage_offset #(.INSTANCE(1)) u_first_stage_offset (
  .clk         (clk),
  .data_in     (data_in),
  .stage_first (stage_first)
);
