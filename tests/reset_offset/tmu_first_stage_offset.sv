`timescale 1ns/1ps

module tmu_first_stage_offset
  import tmu_tb_pkg::*;
  import tmu_offset_pkg::*;
#(
  parameter int INSTANCE = 0
) (
  input logic clk,
  input logic data_in,
  ref   logic stage_first
);

  bit offset_on = 1;
  bit late = 0;
  string name;
  int unsigned random_state = 1;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value == 0 ? 32'h1234_5678 : value;
  endfunction

  // xorshift is linear, so the start states go through a multiplying hash to keep the draws of
  // two first stages apart from seed to seed
  initial begin
    int seed;
    int enable;
    seed = 1;
    enable = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_offset=%d", enable));
    offset_on = enable != 0;
    name = $sformatf("%m");
    random_state = mix(32'(seed) * 4 + 32'(INSTANCE) + 1);
    stage_edges[name] = 0;
    stage_late[name] = 0;
  end

  // a first stage that goes metastable on an edge of rst_n keeps its old value for one more cycle
  // The force holds the real flop of the RTL, and the release lets its own assignment of the next
  // edge take the new value.
  always @(posedge clk) begin
    if (late) begin
      release stage_first;
      late = 0;
    end
    else if (offset_on && stage_first !== 1'bx && data_in !== stage_first) begin
      stage_edges[name]++;
      if (random_chance(random_state, 50)) begin
        stage_late[name]++;
        late_total++;
        late = 1;
        if (stage_first)
          force stage_first = 1'b1;
        else
          force stage_first = 1'b0;
      end
    end
  end

endmodule
