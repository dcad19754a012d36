`timescale 1ns/1ps

module tmu_tb_gather
  import tmu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        gather_valid,
  output logic        gather_ready,
  input  logic [31:0] gather_data,
  input  logic        gather_last
);

  logic [31:0] expected [0:255];

  int entries = 0;
  int received = 0;
  bit layer_done = 0;
  bit checking = 0;
  longint last_cycle = 0;
  string label = "";

  int ready_low_percent = 0;
  int unsigned random_state = 3;

  // entries of a run that is traced instead of judged
  bit tracing = 0;
  int unsigned trace_hash = 0;
  int trace_entries = 0;

  initial
    gather_ready = 0;

  function automatic void start_layer(string file, int count, string layer_label);
    if (!file_exists(file))
      bench_fatal($sformatf("gather: missing %s", file));
    for (int index = 0; index < 256; index++)
      expected[index] = '0;
    $readmemh(file, expected, 0, count - 1);
    entries = count;
    received = 0;
    layer_done = 0;
    checking = 1;
    label = layer_label;
  endfunction

  function automatic void stop();
    checking = 0;
  endfunction

  function automatic void trace_start();
    tracing = 1;
    trace_hash = 32'h811C_9DC5;
    trace_entries = 0;
  endfunction

  function automatic void trace_layer();
    checking = 0;
    layer_done = 0;
  endfunction

  always @(posedge clk) begin
    if (gather_valid && gather_ready && tracing) begin
      trace_hash = trace_mix(trace_mix(trace_hash, gather_data), {31'd0, gather_last});
      trace_entries++;
      if (gather_last)
        layer_done <= 1;
    end
    else if (gather_valid && gather_ready) begin
      if (!checking || layer_done)
        bench_error($sformatf("gather: entry 0x%08h with no layer expecting it", gather_data));
      else begin
        if (received >= entries)
          bench_error($sformatf("%s: gather entry %0d beyond the %0d expected", label, received, entries));
        else if (gather_data !== expected[received])
          bench_error($sformatf("%s: gather entry %0d is 0x%08h, expected 0x%08h", label, received, gather_data, expected[received]));
        if (gather_last != (received == entries - 1))
          bench_error($sformatf("%s: gather_last %0d on entry %0d of %0d", label, gather_last, received, entries));
        if (gather_last) begin
          layer_done <= 1;
          last_cycle <= cycle;
        end
      end
      received <= received + 1;
    end
    gather_ready <= #(DRIVE_DELAY) rst_n && !random_chance(random_state, ready_low_percent);
  end

endmodule
