`timescale 1ns/1ps

module tmu_tb_topr_check
  import tmu_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              edge_valid,
  input  logic [15:0]       edge_score,
  input  logic [6:0]        edge_a,
  input  logic              edge_last,
  input  logic              list_ready,
  input  logic [6:0]        list_count,
  input  logic [63:0][6:0]  list_a,
  input  logic [63:0]       entry_valid,
  input  logic [63:0][15:0] entry_score
);

  // reference selector, updated with the inputs that each rising edge takes
  bit          known = 0;
  int          count = 0;
  bit          ready = 0;
  logic [15:0] score [64];
  logic [6:0]  token [64];

  bit          offered = 0;
  logic [15:0] offered_score;
  logic [6:0]  offered_a;
  realtime     offered_time;

  function automatic string difference();
    logic [63:0] valid_expected;
    valid_expected = (count == 64) ? '1 : (64'd1 << count) - 64'd1;
    if (entry_valid !== valid_expected)
      return $sformatf("valid entries %016h, expected %016h", entry_valid, valid_expected);
    if (list_count !== 7'(count))
      return $sformatf("list_count %0d, expected %0d", list_count, count);
    if (list_ready !== ready)
      return $sformatf("list_ready %0d, expected %0d", list_ready, ready);
    for (int k = 0; k < count; k++) begin
      if (entry_score[k] !== score[k] || list_a[k] !== token[k])
        return $sformatf("entry %0d holds A token %0d score %0d, expected A token %0d score %0d",
                         k, list_a[k], $signed(entry_score[k]), token[k], $signed(score[k]));
    end
    return "";
  endfunction

  // ties keep the earlier entry, so the new edge goes below every equal score
  function automatic void insert(logic [15:0] new_score, logic [6:0] new_a);
    int place;
    place = 0;
    while (place < count && $signed(score[place]) >= $signed(new_score))
      place++;
    for (int k = 63; k > place; k--) begin
      score[k] = score[k - 1];
      token[k] = token[k - 1];
    end
    if (place < 64) begin
      score[place] = new_score;
      token[place] = new_a;
    end
    if (count < 64)
      count++;
  endfunction

  always @(negedge clk) begin
    string text;
    if (known) begin
      text = difference();
      if (text != "") begin
        if (offered)
          bench_error($sformatf("selector: edge of A token %0d with score %0d offered at %0t ps not taken in that cycle, %s",
                                offered_a, $signed(offered_score), offered_time, text));
        else
          bench_error($sformatf("selector: entries changed with no edge offered, %s", text));
        count = int'(list_count);
        ready = list_ready;
        for (int k = 0; k < 64; k++) begin
          score[k] = entry_score[k];
          token[k] = list_a[k];
        end
      end
    end

    offered = 0;
    if (rst === 1'b1 || clear === 1'b1) begin
      known = 1;
      count = 0;
      ready = 0;
    end
    else if (known && edge_valid === 1'b1) begin
      offered = 1;
      offered_score = edge_score;
      offered_a = edge_a;
      offered_time = $realtime;
      insert(edge_score, edge_a);
      if (edge_last === 1'b1)
        ready = 1;
    end
  end

endmodule
