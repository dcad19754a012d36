`timescale 1ns/1ps

module tmu_offset_hold
  import tmu_tb_pkg::*;
  import tmu_offset_pkg::*;
#(
  parameter string UNIT = "unit",
  parameter int WIDTH = 2048,
  parameter int CLEARED_WIDTH = 64
) (
  input logic                     clk,
  input logic                     rst,
  input logic                     rst_gate,
  input logic                     enable,
  input logic [WIDTH-1:0]         state,
  input logic [CLEARED_WIDTH-1:0] cleared
);

  bit armed = 0;
  bit was_in_reset = 0;
  logic [WIDTH-1:0] held_state;
  realtime armed_time;

  function automatic int changed_bits(logic [WIDTH-1:0] now, logic [WIDTH-1:0] earlier);
    int total;
    total = 0;
    for (int index = 0; index < WIDTH; index++)
      total += int'(now[index] !== earlier[index]);
    return total;
  endfunction

  // values ahead of the edge, before any register of this edge has been written
  always @(posedge clk) begin
    if (rst_gate === 1'b1 && rst === 1'b0) begin
      if (enable === 1'b0) begin
        armed = 1;
        armed_time = $realtime;
        held_state = state;
        offset_edges[UNIT]++;
      end
      else begin
        active_edges[UNIT]++;
      end
    end

    // registers with a reset are at their reset values when both resets have fallen,
    // whichever reset cycle the closed gate kept from them
    if (rst === 1'b0 && rst_gate === 1'b0) begin
      if (was_in_reset) begin
        releases_checked[UNIT]++;
        if (cleared !== '0)
          bench_error($sformatf("%s (%m): registers with a reset hold 0x%0h at the release, expected 0", UNIT, cleared));
      end
      was_in_reset = 0;
    end
    else begin
      was_in_reset = 1;
    end
  end

  always @(negedge clk) begin
    if (armed) begin
      if (state !== held_state)
        bench_error($sformatf("%s (%m): %0d state bits changed at the clk edge of %0t ps, with the clock gate forced open by rst_gate, rst low and no enable of its own",
                              UNIT, changed_bits(state, held_state), armed_time));
      armed = 0;
    end
  end

endmodule
