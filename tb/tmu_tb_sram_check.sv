`timescale 1ns/1ps

module tmu_tb_sram_check
  import tmu_tb_pkg::*;
(
  input  logic clk,
  input  logic ce_in,
  input  logic test_mode
);

  always @(posedge clk) begin
    assert (!(test_mode === 1'b1 && ce_in === 1'b1))
    else
      bench_error($sformatf("%m: chip enable high at a clock edge in test mode"));
  end

endmodule
