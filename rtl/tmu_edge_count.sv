module tmu_edge_count (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       edge_valid,
  input  logic       edge_eligible,
  output logic [6:0] eligible_count
);

  // the merge list never exceeds 64 pairs, so the count stops there
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      eligible_count <= '0;
    end else if (edge_valid & edge_eligible & (eligible_count != 7'd64)) begin
      eligible_count <= eligible_count + 7'd1;
    end
  end

endmodule
