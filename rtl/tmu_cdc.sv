module tmu_cdc (
  input  logic clk,
  input  logic hclk,

  input  logic run_request,
  output logic run_request_core,

  input  logic core_busy,
  input  logic core_done,
  input  logic core_rst_n,
  output logic core_busy_fabric,
  output logic core_done_fabric,
  output logic core_in_reset_fabric
);

  logic core_rst_n_fabric;

  // fabric to core
  tmu_sync u_sync_request (
    .clk      (clk),
    .data_in  (run_request),
    .data_out (run_request_core)
  );

  // core to fabric
  tmu_sync u_sync_busy (
    .clk      (hclk),
    .data_in  (core_busy),
    .data_out (core_busy_fabric)
  );

  tmu_sync u_sync_done (
    .clk      (hclk),
    .data_in  (core_done),
    .data_out (core_done_fabric)
  );

  tmu_sync u_sync_reset (
    .clk      (hclk),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_fabric)
  );

  assign core_in_reset_fabric = ~core_rst_n_fabric;

endmodule
