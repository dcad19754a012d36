module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_gate,
  output logic rst_sync_n
);

  tmu_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_sync_n)
  );

  assign rst = test_mode ? ~rst_n : ~rst_sync_n;

  // own synchronizer for the clock gate enables
  // the synchronized reset reaches every register through a deep buffer tree, while the gates that
  // it must force open sit at the root of the clock tree, so they take a copy of their own
  logic gate_sync_n;

  tmu_sync u_gate_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (gate_sync_n)
  );

  // both synchronizers asserted
  // The two can resolve an rst_n edge a cycle apart. rst_gate must never be high while rst is low,
  // or a merge lane stalled by write back-pressure would advance under a forced gate, so it is
  // asserted only while both are.
  assign rst_gate = test_mode ? ~rst_n : ~(gate_sync_n | rst_sync_n);

endmodule
