`timescale 1ns/1ps

package tmu_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_CAP        = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_TOKENS     = 12'h010;
  localparam logic [11:0] REG_MERGE      = 12'h014;
  localparam logic [11:0] REG_BEATS      = 12'h018;
  localparam logic [11:0] REG_LAYERS     = 12'h01C;
  localparam logic [11:0] REG_RESULT     = 12'h020;
  localparam logic [11:0] REG_THRESHOLD  = 12'h024;

  localparam logic [15:0] THRESHOLD_RESET = 16'h8000;
  localparam int CAP_THRESHOLD = 24;
  localparam int CAP_KEY_ERROR_IRQ = 25;

  // status bits
  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_DONE       = 2;
  localparam int STATUS_ABORTED    = 3;
  localparam int STATUS_KEY_ERROR  = 4;

  // inputs of the design change this long after the clock edge, so that no
  // flop behind a clock gate or clock buffer can see the new value at that edge.
  localparam real DRIVE_DELAY = 0.05;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  typedef struct {
    bit          select;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          waits;
  } ahb_transfer_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    real         finished;
  } ahb_result_t;

  int error_count = 0;
  int error_limit = 20;

  // checkers bound into the design's own modules, which a flattened netlist no longer has
  bit  tail_bound = 0;
  real last_product_ns = -1.0;
  int  tail_layers = 0;
  int  tail_stalled_layers = 0;
  int  tail_worst = -1;

  int  test_mode_probes = 0;
  int  test_mode_requests = 0;

  function automatic void bench_error(string text);
    error_count++;
    $display("ERROR %0t ps: %s", $time, text);
    if (error_count >= error_limit) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void bench_fatal(string text);
    error_count++;
    $display("ERROR %0t ps: %s", $time, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // the tail figure comes from the bound checker, so a netlist run prints none
  function automatic void tail_summary(bit figure);
    if (!tail_bound) begin
      $display("tail checker not bound to the design, tail not measured");
      return;
    end
    $display("tail: %0d layers with no stall, worst %0d cycles, %0d layers with a stall",
             tail_layers, tail_worst, tail_stalled_layers);
    if (!figure)
      return;
    if (tail_layers == 0)
      bench_error("tail checker bound, but no layer without a stall was measured");
    else
      $display("FIGURE tail_cycles %0d", tail_worst);
  endfunction

  // xorshift32, so that every simulator draws the same stimulus from a seed
  function automatic int unsigned random_next(inout int unsigned state);
    if (state == 0)
      state = 32'h1234_5678;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit random_chance(inout int unsigned state, input int percent);
    if (percent <= 0)
      return 0;
    return (random_next(state) % 100) < percent;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    return low + int'(random_next(state) % (high - low + 1));
  endfunction

  // word hash of the outputs of a run whose outputs are compared with another run's, not judged
  function automatic int unsigned trace_mix(int unsigned hash, logic [31:0] word);
    return (hash ^ word) * 32'd16777619;
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

endpackage
