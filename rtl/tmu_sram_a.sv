module tmu_sram_a (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         request,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce;
  logic         macro_ce;
  logic         macro_clk;
  logic [127:0] macro_rdata;
  logic         read_pending;
  logic         read_clk;

  always_ff @(posedge clk) begin
    ce <= request;
  end

  assign macro_ce = ce & ~test_mode;

  tmu_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // the macro output is valid only in the cycle after the read
  always_ff @(posedge clk) begin
    read_pending <= macro_ce & ~we;
  end

  tmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
