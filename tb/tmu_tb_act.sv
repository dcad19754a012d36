`timescale 1ns/1ps

module tmu_tb_act
  import tmu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         act_rd_valid,
  output logic         act_rd_ready,
  input  logic [12:0]  act_rd_addr,
  output logic         act_rdata_valid,
  input  logic         act_rdata_ready,
  output logic [255:0] act_rdata,
  input  logic         act_wr_valid,
  output logic         act_wr_ready,
  input  logic [12:0]  act_wr_addr,
  input  logic [255:0] act_wr_data
);

  logic [255:0] memory [0:8191];
  logic [255:0] expected [0:8191];

  // layer in progress
  int tokens = 0;
  int beats = 0;

  // back-pressure and latency
  int rd_ready_low_percent = 0;
  int rdata_gap_percent = 0;
  int wr_ready_low_percent = 0;
  int latency_max = 8;
  int unsigned random_state = 7;

  // read responses in request order
  logic [255:0] response_data [$];
  longint response_due [$];
  longint last_due = 0;

  // layer counters
  int reads = 0;
  int writes = 0;
  bit read_seen = 0;
  longint first_read_cycle = 0;
  longint last_write_cycle = 0;

  // traffic of a run that is traced instead of judged
  bit tracing = 0;
  int unsigned trace_hash = 0;
  int trace_reads = 0;
  int trace_writes = 0;

  initial begin
    act_rd_ready = 0;
    act_rdata_valid = 0;
    act_rdata = '0;
    act_wr_ready = 0;
  end

  function automatic logic [255:0] fill_word(int address);
    return {8{address[15:0] ^ 16'hA5C3, 16'hDEAD}};
  endfunction

  function automatic void clear();
    for (int address = 0; address < 8192; address++)
      memory[address] = fill_word(address);
  endfunction

  function automatic void load(string file);
    if (!file_exists(file))
      bench_fatal($sformatf("act: missing %s", file));
    $readmemh(file, memory);
  endfunction

  function automatic void start_layer(int layer_tokens, int layer_beats);
    tokens = layer_tokens;
    beats = layer_beats;
    reads = 0;
    writes = 0;
    read_seen = 0;
  endfunction

  // compares the buffer with the expected file over the layer's addresses and
  // returns the number of differing words.
  function automatic int compare(string file, string label);
    int differences;
    int address;
    if (!file_exists(file))
      bench_fatal($sformatf("act: missing %s", file));
    for (address = 0; address < 8192; address++)
      expected[address] = fill_word(address);
    $readmemh(file, expected);
    differences = 0;
    for (int token = 0; token < tokens; token++) begin
      for (int beat = 0; beat < beats; beat++) begin
        address = token * 32 + beat;
        if (memory[address] !== expected[address]) begin
          differences++;
          if (differences <= 4)
            bench_error($sformatf("%s: token %0d beat %0d is %064h, expected %064h",
                                  label, token, beat, memory[address], expected[address]));
        end
      end
    end
    return differences;
  endfunction

  function automatic void trace_start();
    tracing = 1;
    trace_hash = 32'h811C_9DC5;
    trace_reads = 0;
    trace_writes = 0;
  endfunction

  function automatic bit in_layer(logic [12:0] address);
    return int'(address[12:5]) < tokens && int'(address[4:0]) < beats;
  endfunction

  always @(posedge clk) begin
    logic [255:0] read_word;
    longint due;

    if (!rst_n) begin
      response_data.delete();
      response_due.delete();
      act_rdata_valid <= #(DRIVE_DELAY) 0;
      act_rd_ready <= #(DRIVE_DELAY) 0;
      act_wr_ready <= #(DRIVE_DELAY) 0;
    end
    else begin
      // read data accepted
      if (act_rdata_valid && act_rdata_ready) begin
        void'(response_data.pop_front());
        void'(response_due.pop_front());
      end

      // read request, sampled before any write of the same edge
      if (act_rd_valid && !read_seen) begin
        read_seen <= 1;
        first_read_cycle <= cycle;
      end
      if (act_rd_valid && act_rd_ready) begin
        if (tracing) begin
          trace_hash = trace_mix(trace_hash, {19'd0, act_rd_addr});
          trace_reads++;
        end
        else if (!in_layer(act_rd_addr))
          bench_error($sformatf("act: read of token %0d beat %0d outside the layer (%0d tokens, %0d beats)",
                                act_rd_addr[12:5], act_rd_addr[4:0], tokens, beats));
        read_word = memory[act_rd_addr];
        due = cycle + longint'(random_range(random_state, 1, latency_max)) - 1;
        if (due < last_due)
          due = last_due;
        last_due = due;
        response_data.push_back(read_word);
        response_due.push_back(due);
        reads <= reads + 1;
      end

      // write commits at acceptance
      if (act_wr_valid && act_wr_ready) begin
        if (tracing) begin
          trace_hash = trace_mix(trace_hash, {19'd1, act_wr_addr});
          for (int word = 0; word < 8; word++)
            trace_hash = trace_mix(trace_hash, act_wr_data[32 * word +: 32]);
          trace_writes++;
        end
        else if (!in_layer(act_wr_addr) || !act_wr_addr[5])
          bench_error($sformatf("act: write of token %0d beat %0d, not a B token of the layer",
                                act_wr_addr[12:5], act_wr_addr[4:0]));
        memory[act_wr_addr] = act_wr_data;
        writes <= writes + 1;
        last_write_cycle <= cycle;
      end

      // read data presented, held until accepted
      if (!act_rdata_valid || act_rdata_ready) begin
        if (response_data.size() > 0 && response_due[0] <= cycle && !random_chance(random_state, rdata_gap_percent)) begin
          act_rdata_valid <= #(DRIVE_DELAY) 1;
          act_rdata <= #(DRIVE_DELAY) response_data[0];
        end
        else begin
          act_rdata_valid <= #(DRIVE_DELAY) 0;
        end
      end

      act_rd_ready <= #(DRIVE_DELAY) !random_chance(random_state, rd_ready_low_percent);
      act_wr_ready <= #(DRIVE_DELAY) !random_chance(random_state, wr_ready_low_percent);
    end
  end

endmodule
