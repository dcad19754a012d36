module tmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_gate,
  output logic rst_sync_n
);

  // two-flop synchronizer of rst_n with a second stage of its own for the clock gate enables
  // The synchronized reset reaches every register through a deep buffer tree, while the gates that
  // it must force open sit at the root of the clock tree, so they take a copy of their own. Both
  // copies sample one first stage, so that rst and rst_gate change in the same cycle: with two
  // first stages an rst_n edge near a clk edge can resolve a cycle apart in the two, and the merge
  // lanes then advance under write back-pressure in the cycle before rst rises.
  logic stage_first;
  logic stage_second;
  logic gate_stage_second;

  // no reset: the chain only tracks its input
  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    stage_second <= stage_first;
    gate_stage_second <= stage_first;
  end

  assign rst_sync_n = stage_second;
  assign rst = test_mode ? ~rst_n : ~stage_second;
  assign rst_gate = test_mode ? ~rst_n : ~gate_stage_second;

endmodule
