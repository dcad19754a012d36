`timescale 1ns/1ps

package tmu_tb_gate_pkg;

  int macro_gates = 0;
  int read_gates = 0;
  int group_gates = 0;
  bit group_kinds[string];

endpackage

// edges of one gated clock
// pass is sampled at the rising clk edge, ahead of the registers of that edge, and the gated
// clock's edges are counted up to the falling clk edge, where the two are compared.
module tmu_tb_gate_edges
  import tmu_tb_pkg::*;
#(
  parameter string GATE = "clock gate",
  parameter string RULE = "enable",
  parameter string SUFFIX = ""
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic pass,
  input  logic pass_known
);

  int  edges = 0;
  bit  armed = 0;
  bit  expected = 0;

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1)
      edges++;
  end

  always @(posedge clk) begin
    armed = pass_known;
    expected = pass;
  end

  always @(negedge clk) begin
    if (armed) begin
      if (expected && edges != 1)
        bench_error($sformatf("%s (%m): gated clock edges %0d in a cycle with %s%s, expected 1", GATE, edges, RULE, SUFFIX));
      else if (!expected && edges != 0)
        bench_error($sformatf("%s (%m): gated clock edges %0d in a cycle without %s%s, expected 0", GATE, edges, RULE, SUFFIX));
    end
    armed = 0;
    edges = 0;
  end

endmodule

// memory wrapper gates
module tmu_tb_memory_gate_check
  import tmu_tb_pkg::*;
  import tmu_tb_gate_pkg::*;
#(
  parameter int MACROS = 1
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              ce,
  input  logic              macro_clk,
  input  logic              read_clk,
  input  logic [MACROS-1:0] macro_ce,
  input  logic [MACROS-1:0] macro_we
);

  // reads at the macro pins
  logic read_now;
  logic read_now_known;
  logic read_before = 1'b0;
  logic read_before_known = 1'b0;

  always_comb begin
    read_now = 1'b0;
    read_now_known = 1'b1;
    for (int index = 0; index < MACROS; index++) begin
      if (macro_ce[index] === 1'b1 && macro_we[index] === 1'b0)
        read_now = 1'b1;
      else if (macro_ce[index] !== 1'b0 && !(macro_ce[index] === 1'b1 && macro_we[index] === 1'b1))
        read_now_known = 1'b0;
    end
  end

  always @(posedge clk) begin
    read_before <= read_now;
    read_before_known <= read_now_known;
  end

  initial begin
    macro_gates++;
    read_gates++;
  end

  tmu_tb_gate_edges #(.GATE("macro clock gate"), .RULE("ce")) u_macro (
    .clk        (clk),
    .gated_clk  (macro_clk),
    .pass       (ce === 1'b1),
    .pass_known (ce === 1'b0 || ce === 1'b1)
  );

  tmu_tb_gate_edges #(.GATE("read data clock gate"), .RULE("a read at the edge before or scan_en")) u_read (
    .clk        (clk),
    .gated_clk  (read_clk),
    .pass       ((read_before === 1'b1) || (scan_en === 1'b1)),
    .pass_known (read_before_known === 1'b1 || scan_en === 1'b1)
  );

endmodule

// group gate of a unit
module tmu_tb_group_gate_check
  import tmu_tb_pkg::*;
  import tmu_tb_gate_pkg::*;
#(
  parameter string GROUP = "group"
) (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic gated_clk
);

  initial begin
    group_gates++;
    group_kinds[GROUP] = 1'b1;
  end

  tmu_tb_gate_edges #(.GATE("group clock gate"), .RULE(GROUP), .SUFFIX("_load or scan_en")) u_group (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .pass       (load === 1'b1 || scan_en === 1'b1),
    .pass_known (load === 1'b0 || load === 1'b1 || scan_en === 1'b1)
  );

endmodule

// bound checkers
module tmu_tb_gate_summary
  import tmu_tb_gate_pkg::*;
(
  input  logic clk
);

  initial begin
    @(posedge clk);
    $display("gate check: %0d macro clock gates, %0d read data clock gates, %0d group clock gates of %0d kinds",
             macro_gates, read_gates, group_gates, group_kinds.num());
  end

endmodule
