// a first stage that goes metastable on an edge of its input may take the edge a cycle late,
// chosen at every edge and apart for each synchronizer
// late has no driver here, and the proof script makes it a cut point.
module tmu_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic late;
  logic data_before;
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    data_before <= data_in;
    stage_first <= late ? data_before : data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
