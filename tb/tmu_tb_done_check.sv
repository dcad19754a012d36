`timescale 1ns/1ps

// the core's done may rise only on the merge that ends the run's last layer
module tmu_tb_done_check
  import tmu_tb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic merge_done,
  input  logic core_done
);

  bit merged = 0;
  bit done_before = 0;
  bit known = 0;

  always @(posedge clk) begin
    if (known && rst === 1'b0 && core_done === 1'b1 && !done_before && !merged)
      bench_error($sformatf("%m: core done rose without a finished merge in the cycle before"));
    known = (rst === 1'b0 || rst === 1'b1) && (core_done === 1'b0 || core_done === 1'b1);
    done_before = (core_done === 1'b1);
    merged = (merge_done === 1'b1);
  end

endmodule
