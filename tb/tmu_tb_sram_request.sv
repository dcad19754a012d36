`timescale 1ns/1ps

module tmu_tb_sram_request
  import tmu_tb_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic test_mode
);

  // counts the memories that the function enables while the wrapper holds them off
  bit requested = 0;

  initial
    test_mode_probes++;

  always @(posedge clk) begin
    if (!requested && test_mode === 1'b1 && ce === 1'b1) begin
      requested = 1;
      test_mode_requests++;
    end
  end

endmodule
