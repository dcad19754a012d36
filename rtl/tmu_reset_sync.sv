module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_sync_n
);

  tmu_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_sync_n)
  );

  assign rst = test_mode ? ~rst_n : ~rst_sync_n;

endmodule
