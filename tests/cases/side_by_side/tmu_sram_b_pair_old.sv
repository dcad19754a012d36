// two B bank wrappers of the baseline, one a half of the pair
module tmu_sram_b_pair_old (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    tmu_sram_b_old u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata[64 * half +: 64]),
      .rdata     (rdata[64 * half +: 64])
    );
  end

endmodule
