`timescale 1ns/1ps

module tmu_tb_lane_probe
  import tmu_tb_pkg::*;
(
  input  logic clk,
  input  logic last_product
);

  // the accumulator takes the last chunk of an A-B pair, which completes that pair's dot product.
  // Values are sampled at the falling edge, where they hold for the coming rising edge.
  always @(negedge clk) begin
    if (last_product === 1'b1)
      last_product_ns = $realtime;
  end

endmodule
