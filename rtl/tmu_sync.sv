module tmu_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  // no reset: the chain only tracks its input, whatever either domain's reset does
  always_ff @(posedge clk) begin
    stage_first <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
