`timescale 1ns/1ps

module tmu_tb_keys
  import tmu_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  output logic         key_valid,
  input  logic         key_ready,
  output logic [127:0] key_data,
  output logic         key_last
);

  logic [127:0] beats [0:2047];

  int total = 0;
  int next_beat = 0;
  bit active = 0;
  int gap_percent = 0;
  int unsigned random_state = 1;

  // key_last placement: the last beat, and optionally one early beat as well
  bit last_on_final = 1;
  int early_last = -1;

  int accepted = 0;
  longint last_cycle = 0;
  realtime first_time = 0;

  initial begin
    key_valid = 0;
    key_data = '0;
    key_last = 0;
  end

  function automatic void load(string file, int tokens);
    if (!file_exists(file))
      bench_fatal($sformatf("keys: missing %s", file));
    total = 8 * tokens;
    $readmemh(file, beats, 0, total - 1);
    last_on_final = 1;
    early_last = -1;
  endfunction

  // the keys of the tokens in reverse order
  function automatic void reverse_tokens();
    logic [127:0] beat;
    int tokens;
    tokens = total / 8;
    for (int token = 0; token < tokens / 2; token++) begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        beat = beats[8 * token + chunk];
        beats[8 * token + chunk] = beats[8 * (tokens - 1 - token) + chunk];
        beats[8 * (tokens - 1 - token) + chunk] = beat;
      end
    end
  endfunction

  function automatic void start();
    next_beat = 0;
    accepted = 0;
    active = 1;
  endfunction

  // the layer is abandoned at a core reset, so valid may fall without a transfer.
  task automatic stop();
    active = 0;
    key_valid <= #(DRIVE_DELAY) 0;
    key_last <= #(DRIVE_DELAY) 0;
  endtask

  function automatic bit done();
    return accepted == total;
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = key_valid && key_ready;

    if (taken) begin
      if (accepted == 0)
        first_time <= $realtime;
      if (accepted == total - 1)
        last_cycle <= cycle;
      accepted <= accepted + 1;
    end

    if (!key_valid || taken) begin
      if (active && next_beat < total && !random_chance(random_state, gap_percent)) begin
        key_valid <= #(DRIVE_DELAY) 1;
        key_data <= #(DRIVE_DELAY) beats[next_beat];
        key_last <= #(DRIVE_DELAY) (next_beat == total - 1) ? last_on_final : (next_beat == early_last);
        next_beat++;
      end
      else begin
        key_valid <= #(DRIVE_DELAY) 0;
        key_last <= #(DRIVE_DELAY) 0;
      end
    end
  end

endmodule
