module tmu_sim_compress #(
  parameter int ROWS  = 18,
  parameter int WIDTH = 23,
  parameter int LEFT  = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  output logic [LEFT-1:0][WIDTH-1:0] rows_out
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > LEFT) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // sums wrap at WIDTH bits, so callers size WIDTH for the exact total
  // tmu_sim_lane repeats this grouping to find the bits that its stage registers keep
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows_in;
    end else begin : adders
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : full_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = stage[level-1].row[3*group];
        assign y = stage[level-1].row[3*group+1];
        assign z = stage[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : passed
        assign row[2*GROUPS+rest] = stage[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // fewer rows than asked for are padded with zero rows
  for (genvar index = 0; index < LEFT; index++) begin : output_row
    if (index < rows_after(LEVELS)) begin : used
      assign rows_out[index] = stage[LEVELS].row[index];
    end else begin : unused
      assign rows_out[index] = '0;
    end
  end

endmodule
