module tmu_mutant17_env (
  input logic clk,
  input logic rst_n,
  input logic rst,
  input logic rst_gate,
  input logic test_mode,
  input logic in_layer,
  input logic similarity_start,
  input logic similarity_busy,
  input logic edge_valid,
  input logic edge_last,
  input logic list_ready,
  input logic merge_running,
  input logic merge_finished,
  input logic stream_active,
  input logic merge_done,
  input logic core_done
);

  logic first = 1'b1;
  logic test_mode_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    test_mode_before <= test_mode;
  end

  // test_mode is strapped for the whole trace, to either value
  always_comb begin
    if (!first) begin
      assume (test_mode == test_mode_before);
    end
  end

`ifdef RESET_MINIMUM
  // every fall of rst_n holds it low for the interface's minimum of 16 clk cycles
  logic [4:0] low_cycles = 5'd16;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 5'd0;
    end else if (low_cycles != 5'd16) begin
      low_cycles <= low_cycles + 5'd1;
    end
  end

  always_comb begin
    if ((low_cycles != 5'd0) && (low_cycles != 5'd16)) begin
      assume (!rst_n);
    end
  end
`endif

  // similarity array on its own
  // Its start is cut free and offered only while the array is idle, which the block run proves of
  // the sequencer's start. The last edge of a pass then leaves while the array is busy.
`ifdef SIMILARITY
  always_comb begin
    if (!first) begin
      assume (!similarity_start || !similarity_busy);
      last_edge_busy: assert (!(edge_valid && edge_last) || similarity_busy);
    end
  end
`endif

  // the similarity lanes cut free, within the result above
`ifdef LANES_FREE
  always_comb begin
    if (!first) begin
      assume (!(edge_valid && edge_last) || similarity_busy);
    end
  end
`endif

  // merge engine idle outside STATE_LAYER
`ifdef BLOCK
  always_comb begin
    if (!first) begin
      start_idle: assert (!similarity_start || !similarity_busy);
      busy_in_layer: assert (!similarity_busy || in_layer);
      // a selector behind its closed gate keeps its list for the one cycle in which rst leads rst_gate
      list_in_layer: assert (!(list_ready && !merge_finished && !rst) || in_layer);
      running_in_layer: assert (!merge_running || in_layer);
      stream_running: assert (!stream_active || merge_running);
      done_in_layer: assert (!merge_done || in_layer);
    end
  end
`endif

  // the states that the block run has shown reachable
`ifdef DONE_IN_LAYER
  always_comb begin
    if (!first) begin
      assume (!merge_done || in_layer);
    end
  end
`endif

  // a complete run under the assumptions above, and for the late synchronizers a skewed reset
  // The skew counts only once both synchronizers have flushed their power-up values.
`ifdef COVER
  logic [1:0] age = 2'd0;
  logic       released = 1'b0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
    if ((age == 2'd3) && !rst) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    run_done: cover (!first && core_done);
`ifdef RESET_MINIMUM
    reset_skew: cover (released && rst && !rst_gate);
`endif
  end
`endif

endmodule

bind tmu tmu_mutant17_env u_mutant17_env (
  .clk              (clk),
  .rst_n            (rst_n),
  .rst              (rst),
  .rst_gate         (rst_gate),
  .test_mode        (test_mode),
  .in_layer         (u_sequencer.u_design.state == 2'(`SEQUENCER_LAYER)),
  .similarity_start (u_sim_array.start),
  .similarity_busy  (u_sim_array.busy),
  .edge_valid       (edge_valid),
  .edge_last        (edge_last),
  .list_ready       (list_ready),
  .merge_running    (u_merge.running),
  .merge_finished   (u_merge.finished),
  .stream_active    (u_merge.u_stream.active),
  .merge_done       (merge_done),
  .core_done        (core_done)
);
