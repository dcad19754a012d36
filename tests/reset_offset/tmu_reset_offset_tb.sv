`timescale 1ns/1ps

module tmu_reset_offset_tb;
  import tmu_tb_pkg::*;
  import tmu_offset_pkg::*;

  real period_ns = 0.6666;
  real hclk_period_ns = 1.876;
  real hclk_offset_ns = 0.0;
  int seed = 1;
  int resets = 8;
  bit clocks_on = 0;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  longint cycle = 0;

  logic         key_valid;
  logic         key_ready;
  logic [127:0] key_data;
  logic         key_last;
  logic         act_rd_valid;
  logic         act_rd_ready;
  logic [12:0]  act_rd_addr;
  logic         act_rdata_valid;
  logic         act_rdata_ready;
  logic [255:0] act_rdata;
  logic         act_wr_valid;
  logic         act_wr_ready;
  logic [12:0]  act_wr_addr;
  logic [255:0] act_wr_data;
  logic         gather_valid;
  logic         gather_ready;
  logic [31:0]  gather_data;
  logic         gather_last;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  tmu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_data        (key_data),
    .key_last        (key_last),
    .act_rd_valid    (act_rd_valid),
    .act_rd_ready    (act_rd_ready),
    .act_rd_addr     (act_rd_addr),
    .act_rdata_valid (act_rdata_valid),
    .act_rdata_ready (act_rdata_ready),
    .act_rdata       (act_rdata),
    .act_wr_valid    (act_wr_valid),
    .act_wr_ready    (act_wr_ready),
    .act_wr_addr     (act_wr_addr),
    .act_wr_data     (act_wr_data),
    .gather_valid    (gather_valid),
    .gather_ready    (gather_ready),
    .gather_data     (gather_data),
    .gather_last     (gather_last),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  tmu_tb_keys u_keys (
    .clk       (clk),
    .cycle     (cycle),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .key_data  (key_data),
    .key_last  (key_last)
  );

  tmu_tb_act u_act (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .act_rd_valid    (act_rd_valid),
    .act_rd_ready    (act_rd_ready),
    .act_rd_addr     (act_rd_addr),
    .act_rdata_valid (act_rdata_valid),
    .act_rdata_ready (act_rdata_ready),
    .act_rdata       (act_rdata),
    .act_wr_valid    (act_wr_valid),
    .act_wr_ready    (act_wr_ready),
    .act_wr_addr     (act_wr_addr),
    .act_wr_data     (act_wr_data)
  );

  tmu_tb_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .gather_valid (gather_valid),
    .gather_ready (gather_ready),
    .gather_data  (gather_data),
    .gather_last  (gather_last)
  );

  tmu_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // clocks
  initial begin : core_clock
    real next_edge;
    wait (clocks_on);
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  initial begin : fabric_clock
    real next_edge;
    wait (clocks_on);
    #(hclk_offset_ns);
    next_edge = $realtime;
    forever begin
      next_edge = next_edge + hclk_period_ns / 2.0;
      #(next_edge - $realtime);
      hclk = ~hclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  real deadline_ns = 0.0;
  string deadline_label = "power-up";

  function automatic void arm_watchdog(real length_ns, string label);
    deadline_ns = $realtime + length_ns;
    deadline_label = label;
  endfunction

  initial begin : watchdog
    forever begin
      #(100.0);
      if (deadline_ns > 0.0 && $realtime > deadline_ns)
        bench_fatal($sformatf("watchdog: no progress in %s", deadline_label));
    end
  end

  // gated units in the offset cycle
  tmu_offset_hold #(.UNIT("key normalizer")) u_hold_key_norm (
    .clk      (clk),
    .rst      (dut.rst),
    .rst_gate (dut.rst_gate),
    .enable   (dut.u_key_norm.start | dut.u_key_norm.busy),
    .state    ({dut.u_key_norm.busy, dut.u_key_norm.key_ready, dut.u_key_norm.key_error, dut.u_key_norm.beat_valid,
                dut.u_key_norm.beat_count, dut.u_key_norm.square_valid, dut.u_key_norm.partial_valid,
                dut.u_key_norm.sum_valid, dut.u_key_norm.shift_valid, dut.u_key_norm.read_pending,
                dut.u_key_norm.write_token, dut.u_key_norm.nm_ce, dut.u_key_norm.nm_we, dut.u_key_norm.write_last,
                dut.u_key_norm.done, dut.u_key_norm.read_wait1, dut.u_key_norm.read_wait2, dut.u_key_norm.read_wait3,
                dut.u_key_norm.last_beat, dut.u_key_norm.last_token, dut.u_key_norm.size_one,
                dut.u_key_norm.square_total, dut.u_key_norm.token_sum, dut.u_key_norm.sum_size,
                dut.u_key_norm.table_index, dut.u_key_norm.table_shift, dut.u_key_norm.zero_key,
                dut.u_key_norm.table_size, dut.u_key_norm.read_token, dut.u_key_norm.size_read}),
    .cleared  ({dut.u_key_norm.busy, dut.u_key_norm.key_ready, dut.u_key_norm.key_error, dut.u_key_norm.beat_valid,
                dut.u_key_norm.beat_count, dut.u_key_norm.square_valid, dut.u_key_norm.partial_valid,
                dut.u_key_norm.sum_valid, dut.u_key_norm.shift_valid, dut.u_key_norm.read_pending,
                dut.u_key_norm.write_token, dut.u_key_norm.nm_ce, dut.u_key_norm.nm_we, dut.u_key_norm.write_last,
                dut.u_key_norm.done, dut.u_key_norm.read_wait1, dut.u_key_norm.read_wait2, dut.u_key_norm.read_wait3})
  );

  tmu_offset_hold #(.UNIT("similarity array")) u_hold_sim_array (
    .clk      (clk),
    .rst      (dut.rst),
    .rst_gate (dut.rst_gate),
    .enable   (dut.u_sim_array.start | dut.u_sim_array.busy),
    .state    ({dut.u_sim_array.launch, dut.u_sim_array.run, dut.u_sim_array.chain_valid, dut.u_sim_array.a_ce,
                dut.u_sim_array.bp_ce, dut.u_sim_array.nm_ce, dut.u_sim_array.norm_a_wait, dut.u_sim_array.busy,
                dut.u_sim_array.step_a, dut.u_sim_array.step_base, dut.u_sim_array.step_chunk,
                dut.u_sim_array.last_a, dut.u_sim_array.count_b, dut.u_sim_array.last_b, dut.u_sim_array.norm_a,
                dut.u_sim_array.u_row_max.row, dut.u_sim_array.u_row_max.edge_valid,
                dut.u_sim_array.u_row_max.edge_last, dut.u_sim_array.u_row_max.em_ce,
                dut.u_sim_array.u_row_max.best_score, dut.u_sim_array.u_row_max.best_b,
                dut.u_sim_array.u_row_max.best_eligible, dut.u_sim_array.u_row_max.edge_score,
                dut.u_sim_array.u_row_max.edge_a, dut.u_sim_array.u_row_max.edge_b,
                dut.u_sim_array.u_row_max.edge_eligible}),
    .cleared  ({dut.u_sim_array.launch, dut.u_sim_array.run, dut.u_sim_array.chain_valid[9:1], dut.u_sim_array.a_ce,
                dut.u_sim_array.bp_ce, dut.u_sim_array.nm_ce, dut.u_sim_array.norm_a_wait, dut.u_sim_array.busy,
                dut.u_sim_array.u_row_max.row, dut.u_sim_array.u_row_max.edge_valid,
                dut.u_sim_array.u_row_max.edge_last, dut.u_sim_array.u_row_max.em_ce})
  );

  for (genvar index = 0; index < 6; index++) begin : g_sim_lane
    tmu_offset_hold #(.UNIT("similarity lanes")) u_hold (
      .clk      (clk),
      .rst      (dut.rst),
      .rst_gate (dut.rst_gate),
      .enable   (dut.u_sim_array.start | dut.u_sim_array.busy),
      .state    ({dut.u_sim_array.lane[index].u_lane.input_valid, dut.u_sim_array.lane[index].u_lane.product_valid,
                  dut.u_sim_array.lane[index].u_lane.sum_done, dut.u_sim_array.lane[index].u_lane.dot_valid,
                  dut.u_sim_array.lane[index].u_lane.scale_valid, dut.u_sim_array.lane[index].u_lane.pair_valid,
                  dut.u_sim_array.lane[index].u_lane.score_valid}),
      .cleared  ({dut.u_sim_array.lane[index].u_lane.input_valid, dut.u_sim_array.lane[index].u_lane.product_valid,
                  dut.u_sim_array.lane[index].u_lane.sum_done, dut.u_sim_array.lane[index].u_lane.dot_valid,
                  dut.u_sim_array.lane[index].u_lane.scale_valid, dut.u_sim_array.lane[index].u_lane.pair_valid,
                  dut.u_sim_array.lane[index].u_lane.score_valid})
    );
  end

  tmu_offset_hold #(.UNIT("top-r selector")) u_hold_topr (
    .clk      (clk),
    .rst      (dut.rst),
    .rst_gate (dut.rst_gate),
    .enable   (dut.u_topr.clear | dut.u_topr.edge_valid),
    .state    ({dut.u_topr.entry_valid, dut.u_topr.list_count, dut.u_topr.list_ready, dut.u_topr.entry_score,
                dut.u_topr.list_a}),
    .cleared  ({dut.u_topr.entry_valid, dut.u_topr.list_count, dut.u_topr.list_ready})
  );

  logic [7:0][1:0][16:0] merge_lanes_held;

  for (genvar lane = 0; lane < 8; lane++) begin : g_merge_lane
    for (genvar element = 0; element < 2; element++) begin : g_element
      assign merge_lanes_held[lane][element] = {dut.u_merge.g_lane[lane].u_lane.g_element[element].held_invalid,
                                                dut.u_merge.g_lane[lane].u_lane.g_element[element].held};
    end
  end

  tmu_offset_hold #(.UNIT("merge lanes")) u_hold_merge_lanes (
    .clk      (clk),
    .rst      (dut.rst),
    .rst_gate (dut.rst_gate),
    .enable   (dut.u_merge.u_feed.advance),
    .state    ({dut.u_merge.u_feed.valid_operand, dut.u_merge.u_feed.valid_exact, dut.u_merge.u_feed.valid_product,
                dut.u_merge.u_feed.valid_order, dut.u_merge.u_feed.valid_total, dut.u_merge.u_feed.valid_normal,
                dut.u_merge.u_feed.valid_waiting, dut.u_merge.u_feed.act_wr_addr, dut.u_merge.act_wr_data,
                merge_lanes_held}),
    .cleared  ({dut.u_merge.u_feed.valid_operand, dut.u_merge.u_feed.valid_exact, dut.u_merge.u_feed.valid_product,
                dut.u_merge.u_feed.valid_order, dut.u_merge.u_feed.valid_total, dut.u_merge.u_feed.valid_normal,
                dut.u_merge.u_feed.valid_waiting})
  );

  // the core reset at the ports
  // rst and rst_gate follow rst_n after two or three clk edges, rst_gate is never high while rst
  // is low, and no handshake output is high while rst is
  localparam int SYNC_EDGES = 2;

  int edges_since_fall = 0;
  int edges_since_rise = 1000;
  int resolve_fall_rst = 0;
  int resolve_fall_gate = 0;
  int resolve_rise_rst = 0;
  int resolve_rise_gate = 0;
  int assertion_order [5];
  int release_order [5];
  bit assertion_counted = 1;
  bit release_counted = 1;
  int rst_late_assertions = 0;
  int rst_late_releases = 0;
  int gate_late_assertions = 0;
  int gate_late_releases = 0;
  longint gate_alone_assertion_cycles = 0;
  longint gate_alone_release_cycles = 0;
  longint rst_alone_assertion_cycles = 0;
  longint rst_alone_release_cycles = 0;

  always @(negedge rst_n)
    edges_since_fall = 0;

  always @(posedge rst_n)
    edges_since_rise = 0;

  // reset timing faults
  // Only the first fault of each kind is an error and the rest are counted, since release 2.0's
  // synchronizer breaks them at many resets and would reach the error limit before the hold checks.
  int timing_faults [string];

  function automatic void timing_fault(string kind, string text);
    if (!timing_faults.exists(kind)) begin
      timing_faults[kind] = 0;
      bench_error(text);
    end
    timing_faults[kind]++;
  endfunction

  function automatic void check_window(string name, logic value);
    if (!rst_n) begin
      if (edges_since_fall >= SYNC_EDGES + 2 && value !== 1'b1)
        timing_fault({name, " late at assertion"}, $sformatf("%s low %0d clk edges after rst_n fell", name, edges_since_fall));
      if (edges_since_fall <= SYNC_EDGES && edges_since_rise >= SYNC_EDGES + 2 && value !== 1'b0)
        timing_fault({name, " early at assertion"}, $sformatf("%s high %0d clk edges after rst_n fell", name, edges_since_fall));
    end
    else begin
      if (edges_since_rise <= SYNC_EDGES && value !== 1'b1)
        timing_fault({name, " early at release"}, $sformatf("%s low %0d clk edges after rst_n rose", name, edges_since_rise));
      if (edges_since_rise >= SYNC_EDGES + 2 && value !== 1'b0)
        timing_fault({name, " late at release"}, $sformatf("%s high %0d clk edges after rst_n rose", name, edges_since_rise));
    end
  endfunction

  // rst_gate against rst in clk edges, 2 or more ahead to 2 or more behind
  function automatic int order_bin(int difference);
    return difference < -2 ? 0 : (difference > 2 ? 4 : difference + 2);
  endfunction

  function automatic string order_text(int difference);
    if (difference == 0)
      return "together with rst";
    return $sformatf("%0d clk edge%s %s rst", difference < 0 ? -difference : difference, (difference == 1 || difference == -1) ? "" : "s",
                     difference < 0 ? "ahead of" : "behind");
  endfunction

  always @(posedge clk) begin
    int difference;
    if (!rst_n)
      edges_since_fall++;
    else
      edges_since_rise++;

    if (clocks_on && cycle > 4) begin
      check_window("rst", dut.rst);
      check_window("rst_gate", dut.rst_gate);
      if (dut.rst === 1'b1 && (key_ready || act_rd_valid || act_rdata_ready || act_wr_valid || gather_valid))
        bench_error($sformatf("handshake output high in core reset: key_ready %0d act_rd_valid %0d act_rdata_ready %0d act_wr_valid %0d gather_valid %0d",
                              key_ready, act_rd_valid, act_rdata_ready, act_wr_valid, gather_valid));
      if ($isunknown({key_ready, act_rd_valid, act_rdata_ready, act_wr_valid, gather_valid}))
        bench_error("unknown handshake output");

      // cycles in which the two resets differ
      if (dut.rst_gate === 1'b1 && dut.rst === 1'b0) begin
        if (!rst_n) begin
          gate_alone_assertion_cycles++;
          timing_fault("rst_gate alone at assertion", $sformatf("rst_gate high with rst low %0d clk edges after rst_n fell",
                                                                edges_since_fall));
        end
        else begin
          gate_alone_release_cycles++;
          timing_fault("rst_gate alone at release", $sformatf("rst_gate high with rst low %0d clk edges after rst_n rose",
                                                              edges_since_rise));
        end
      end
      if (dut.rst === 1'b1 && dut.rst_gate === 1'b0) begin
        if (!rst_n)
          rst_alone_assertion_cycles++;
        else
          rst_alone_release_cycles++;
      end
    end

    // order of the two resets at each edge of rst_n
    if (!rst_n && dut.rst === 1'b1 && resolve_fall_rst == 0) begin
      resolve_fall_rst = edges_since_fall;
      rst_late_assertions += int'(edges_since_fall > SYNC_EDGES + 1);
    end
    if (!rst_n && dut.rst_gate === 1'b1 && resolve_fall_gate == 0) begin
      resolve_fall_gate = edges_since_fall;
      gate_late_assertions += int'(edges_since_fall > SYNC_EDGES + 1);
    end
    if (rst_n && dut.rst === 1'b0 && resolve_rise_rst == 0) begin
      resolve_rise_rst = edges_since_rise;
      rst_late_releases += int'(edges_since_rise > SYNC_EDGES + 1);
    end
    if (rst_n && dut.rst_gate === 1'b0 && resolve_rise_gate == 0) begin
      resolve_rise_gate = edges_since_rise;
      gate_late_releases += int'(edges_since_rise > SYNC_EDGES + 1);
    end
    if (!rst_n && !assertion_counted && dut.rst === 1'b1 && dut.rst_gate === 1'b1) begin
      difference = resolve_fall_gate - resolve_fall_rst;
      assertion_order[order_bin(difference)]++;
      if (difference < 0 || difference > 1)
        timing_fault("rst_gate order at assertion", $sformatf("rst_gate rose %s, expected together or 1 clk edge behind",
                                                              order_text(difference)));
      assertion_counted = 1;
    end
    if (rst_n && !release_counted && dut.rst === 1'b0 && dut.rst_gate === 1'b0) begin
      difference = resolve_rise_gate - resolve_rise_rst;
      release_order[order_bin(difference)]++;
      if (difference < -1 || difference > 0)
        timing_fault("rst_gate order at release", $sformatf("rst_gate fell %s, expected together or 1 clk edge ahead",
                                                            order_text(difference)));
      release_counted = 1;
    end
  end

  // merge lanes at the first edge of an assertion with rst or rst_gate high
  // A write held by act_wr_ready low, with the next result waiting behind it, is the stall in
  // which release 2.0's lanes advanced when rst_gate came a cycle ahead of rst.
  int late_at_fall = 0;
  bit reset_edge_seen = 1;
  int stalled_assertions = 0;
  int stalled_late_assertions = 0;
  int stalled_rst_first = 0;
  int stalled_gate_first = 0;

  always @(posedge clk) begin
    if (!rst_n && !reset_edge_seen && (dut.rst === 1'b1 || dut.rst_gate === 1'b1)) begin
      reset_edge_seen = 1;
      if (dut.u_merge.u_feed.stall === 1'b1) begin
        stalled_assertions++;
        stalled_late_assertions += int'(late_total != late_at_fall);
        stalled_rst_first += int'(dut.rst_gate !== 1'b1);
        stalled_gate_first += int'(dut.rst !== 1'b1);
      end
    end
  end

  // held requests keep their address and data until the transfer
  bit rd_held = 0;
  bit wr_held = 0;
  bit gather_held = 0;
  logic [12:0]  rd_addr_held = '0;
  logic [12:0]  wr_addr_held = '0;
  logic [255:0] wr_data_held = '0;
  logic [31:0]  gather_data_held = '0;

  always @(posedge clk) begin
    if (dut.rst === 1'b0) begin
      if (rd_held && !(act_rd_valid && act_rd_addr == rd_addr_held))
        bench_error("act_rd_valid or act_rd_addr changed before the transfer");
      if (wr_held && !(act_wr_valid && act_wr_addr == wr_addr_held && act_wr_data == wr_data_held))
        bench_error("act_wr_valid, act_wr_addr or act_wr_data changed before the transfer");
      if (gather_held && !(gather_valid && gather_data == gather_data_held))
        bench_error("gather_valid or gather_data changed before the transfer");
    end
    rd_held <= dut.rst === 1'b0 && act_rd_valid && !act_rd_ready;
    wr_held <= dut.rst === 1'b0 && act_wr_valid && !act_wr_ready;
    gather_held <= dut.rst === 1'b0 && gather_valid && !gather_ready;
    rd_addr_held <= act_rd_addr;
    wr_addr_held <= act_wr_addr;
    wr_data_held <= act_wr_data;
    gather_data_held <= gather_data;
  end

  // cases: the first run of each, which sets NEW_SEQ
  string cases_folder = "tests/cases";
  string case_name = "";
  int run_tokens = 0;
  int run_merge = 0;
  int run_beats = 0;
  int run_layers = 0;
  int run_layer_count = 0;
  logic [31:0] run_result = '0;
  int layer_tokens [256];
  int layer_merged [256];
  int lanes = 0;

  function automatic string case_file(string kind, int layer);
    return $sformatf("%s/%s/%s_%0d.hex", cases_folder, case_name, kind, layer);
  endfunction

  function automatic void load_case(string name);
    logic [31:0] header [0:1];
    logic [31:0] run_words [0:127];
    logic [31:0] layer_words [0:255];
    string folder;
    int tokens;

    case_name = name;
    folder = $sformatf("%s/%s", cases_folder, name);
    if (!file_exists({folder, "/case.hex"}) || !file_exists({folder, "/runs.hex"}) || !file_exists({folder, "/layers.hex"}) ||
        !file_exists({folder, "/result.hex"}))
      bench_fatal($sformatf("case %s: missing case.hex, runs.hex, layers.hex or result.hex", name));
    if (file_exists({folder, "/threshold.hex"}))
      bench_fatal($sformatf("case %s writes THRESHOLD, which this bench leaves at its reset value", name));
    $readmemh({folder, "/case.hex"}, header);
    $readmemh({folder, "/runs.hex"}, run_words, 0, 2 * int'(header[0]) - 1);
    $readmemh({folder, "/layers.hex"}, layer_words, 0, int'(header[1]) - 1);
    run_tokens = int'(run_words[0][8:0]);
    run_merge = int'(run_words[1][6:0]);
    run_beats = int'(run_words[1][12:8]);
    run_layers = int'(run_words[1][23:16]);
    if (!run_words[1][24])
      bench_fatal($sformatf("case %s: the first run does not set NEW_SEQ", name));

    run_layer_count = 0;
    tokens = run_tokens;
    while (run_layer_count < run_layers && tokens >= 2) begin
      layer_tokens[run_layer_count] = int'(layer_words[run_layer_count][24:16]);
      layer_merged[run_layer_count] = int'(layer_words[run_layer_count][14:8]);
      if (layer_tokens[run_layer_count] != tokens)
        bench_fatal($sformatf("case %s layer %0d: layers.hex gives N %0d, the run gives %0d", name, run_layer_count,
                              layer_tokens[run_layer_count], tokens));
      tokens -= layer_merged[run_layer_count];
      run_layer_count++;
    end
    $readmemh({folder, "/result.hex"}, run_words, 0, int'(header[0]) - 1);
    run_result = run_words[0];
  endfunction

  // stimulus
  int unsigned random_state = 1;

  function automatic void set_backpressure(bit on);
    u_keys.gap_percent = on ? 30 : 0;
    u_act.rd_ready_low_percent = on ? 30 : 0;
    u_act.rdata_gap_percent = on ? 30 : 0;
    u_act.wr_ready_low_percent = on ? 40 : 0;
    u_gather.ready_low_percent = on ? 40 : 0;
  endfunction

  function automatic void abandon_layer();
    u_gather.stop();
    u_act.start_layer(0, 0);
  endfunction

  function automatic void setup_layer(int layer);
    u_act.start_layer(layer_tokens[layer], run_beats);
    u_gather.start_layer(case_file("gather", layer), layer_tokens[layer] - layer_merged[layer],
                         $sformatf("%s layer %0d", case_name, layer));
  endfunction

  function automatic real layer_budget_ns(int layer);
    int tokens;
    int cycles;
    tokens = layer_tokens[layer];
    cycles = 60 * tokens + ((tokens + 1) / 2) * ((tokens / 2 + 1) / 2) * 8 + 30 * layer_merged[layer] * run_beats + 4000;
    return cycles * period_ns;
  endfunction

  task automatic present_keys(int layer);
    if (key_valid) begin
      u_keys.stop();
      @(posedge clk);
    end
    u_keys.load(case_file("keys", layer), layer_tokens[layer]);
    u_keys.start();
  endtask

  task automatic read_status(output logic [31:0] status);
    @(posedge hclk);
    u_ahb.read(REG_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    int count;
    count = 0;
    read_status(status);
    while ((status & mask) != value) begin
      count++;
      if (count >= 200) begin
        bench_error($sformatf("STATUS 0x%08h after %0d reads, waiting for %s", status, count, what));
        return;
      end
      read_status(status);
    end
  endtask

  task automatic start_run();
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    @(posedge hclk);
    u_ahb.write(REG_TOKENS, run_tokens);
    u_ahb.write(REG_MERGE, run_merge);
    u_ahb.write(REG_BEATS, run_beats);
    u_ahb.write(REG_LAYERS, run_layers);
    setup_layer(0);
    present_keys(0);
    @(posedge hclk);
    u_ahb.write(REG_CTRL, 32'h3);
  endtask

  task automatic check_layer(int layer);
    string label;
    int tokens;
    int merged;
    label = $sformatf("%s layer %0d", case_name, layer);
    tokens = layer_tokens[layer];
    merged = layer_merged[layer];
    if (u_keys.accepted != 8 * tokens)
      bench_error($sformatf("%s: %0d key beats accepted, expected %0d", label, u_keys.accepted, 8 * tokens));
    if (u_act.reads != 2 * merged * run_beats)
      bench_error($sformatf("%s: %0d activation reads, expected %0d", label, u_act.reads, 2 * merged * run_beats));
    if (u_act.writes != merged * run_beats)
      bench_error($sformatf("%s: %0d activation writes, expected %0d", label, u_act.writes, merged * run_beats));
    if (u_gather.received != tokens - merged)
      bench_error($sformatf("%s: %0d gather entries, expected %0d", label, u_gather.received, tokens - merged));
    if (u_act.compare(case_file("act_final", layer), label) != 0)
      bench_error($sformatf("%s: activation buffer differs from act_final_%0d", label, layer));
  endtask

  // a whole run after a reset, every layer against the model's files, then STATUS and RESULT
  int layers_checked = 0;

  task automatic full_run(string name);
    logic [31:0] status;
    load_case(name);
    start_run();
    for (int layer = 0; layer < run_layer_count; layer++) begin
      if (layer > 0) begin
        setup_layer(layer);
        present_keys(layer);
      end
      arm_watchdog(layer_budget_ns(layer), $sformatf("%s layer %0d", name, layer));
      while (!u_gather.layer_done)
        @(posedge clk);
      check_layer(layer);
      layers_checked++;
      abandon_layer();
      if (layer + 1 < run_layer_count)
        u_act.load(case_file("act_init", layer + 1));
    end
    arm_watchdog(5000.0, {name, " end of run"});
    wait_status(32'h1, 32'h0, "BUSY to clear at the end of the run", status);
    if (status != 32'h4)
      bench_error($sformatf("%s: STATUS 0x%08h at the end of the run, expected DONE alone", name, status));
    u_ahb.read_expect(REG_RESULT, run_result);
    u_ahb.write(REG_STATUS, 32'h1C);
  endtask

  // rst_n falls and rises at random points of the clk cycle, and stays low for the minimum length
  function automatic int minimum_core_reset_cycles();
    real length_ns;
    length_ns = 16.0 * period_ns;
    if (8.0 * hclk_period_ns > length_ns)
      length_ns = 8.0 * hclk_period_ns;
    return int'($ceil(length_ns / period_ns));
  endfunction

  task automatic core_reset_pulse(int cycles);
    real fall;
    @(posedge clk);
    #(0.01 * real'(random_range(random_state, 5, 95)) * period_ns);
    fall = $realtime;
    rst_n = 0;
    late_at_fall = late_total;
    reset_edge_seen = 0;
    resolve_fall_rst = 0;
    resolve_fall_gate = 0;
    assertion_counted = 0;
    repeat (3) @(posedge clk);
    u_keys.stop();
    abandon_layer();
    #(fall + cycles * period_ns - $realtime);
    rst_n = 1;
    resolve_rise_rst = 0;
    resolve_rise_gate = 0;
    release_counted = 0;
  endtask

  // one reset in a phase of a layer or while idle, then a whole run
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_KEYS = 1;
  localparam int PHASE_SIMILARITY = 2;
  localparam int PHASE_MERGE = 3;

  string phase_names [4] = '{"idle", "keys", "similarity", "merge"};
  string traffic_cases [4] = '{"small", "bf16", "stall", "keys"};
  string run_cases [7] = '{"small", "bf16", "stall", "keys", "rbig", "n2", "r0"};
  int phase_resets [4];
  int backpressure_resets = 0;
  int write_stall_resets = 0;
  int resets_done = 0;

  function automatic int phase_now();
    if (!u_keys.done())
      return PHASE_KEYS;
    if (!u_act.read_seen)
      return PHASE_SIMILARITY;
    return PHASE_MERGE;
  endfunction

  task automatic reset_in_phase(int phase, bit write_stall);
    logic [31:0] status;
    logic [31:0] expected;
    int target;
    int tokens;
    int point;
    bit backpressure;

    backpressure = write_stall || random_chance(random_state, 50);
    set_backpressure(backpressure);
    if (phase != PHASE_IDLE) begin
      load_case(traffic_cases[random_range(random_state, 0, 3)]);
      start_run();
      arm_watchdog(layer_budget_ns(0), $sformatf("%s before the reset in the %s phase", case_name, phase_names[phase]));
      tokens = layer_tokens[0];
      case (phase)
        PHASE_KEYS: begin
          target = random_range(random_state, 0, 8 * tokens - 1);
          while (u_keys.accepted < target)
            @(posedge clk);
        end
        PHASE_SIMILARITY: begin
          while (!u_keys.done())
            @(posedge clk);
          point = random_range(random_state, 0, ((tokens + 1) / 2) * ((tokens / 2 + lanes - 1) / lanes) * 8);
          for (int index = 0; index < point && !u_act.read_seen; index++)
            @(posedge clk);
        end
        default: begin
          target = random_range(random_state, 1, 2 * layer_merged[0] * run_beats - 1);
          while (u_act.reads < target)
            @(posedge clk);
          repeat (random_range(random_state, 0, 3))
            @(posedge clk);
          // act_wr_ready is kept low nearly always, so that the stall lasts until rst_gate rises,
          // and the wait ends two writes before the layer's last, so that the run is still busy
          if (write_stall) begin
            u_act.wr_ready_low_percent = 95;
            while (dut.u_merge.u_feed.stall !== 1'b1 && u_act.writes + 2 < layer_merged[0] * run_beats)
              @(posedge clk);
            write_stall_resets += int'(dut.u_merge.u_feed.stall === 1'b1);
          end
        end
      endcase
      phase = phase_now();
    end
    else begin
      if (random_chance(random_state, 50)) begin
        load_case(traffic_cases[random_range(random_state, 0, 3)]);
        present_keys(0);
      end
      repeat (random_range(random_state, 0, 40))
        @(posedge clk);
    end
    phase_resets[phase]++;
    backpressure_resets += backpressure;

    arm_watchdog(5000.0, $sformatf("core reset in the %s phase", phase_names[phase]));
    core_reset_pulse(minimum_core_reset_cycles());
    wait_status(32'h3, 32'h0, "CORE_RESET and BUSY to clear", status);
    expected = phase == PHASE_IDLE ? 32'h0 : 32'h8;
    if (status != expected)
      bench_error($sformatf("STATUS 0x%08h after a core reset in the %s phase, expected 0x%08h", status, phase_names[phase],
                            expected));
    u_ahb.write(REG_STATUS, 32'h1C);
    resets_done++;

    set_backpressure(random_chance(random_state, 50));
    full_run(run_cases[random_range(random_state, 0, 6)]);
  endtask

  task automatic power_up();
    logic [31:0] cap;
    logic [31:0] status;
    rst_n = 0;
    hresetn = 0;
    clocks_on = 1;
    repeat (40) @(posedge clk);
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 0;
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1;
    u_ahb.read(REG_CAP, cap);
    lanes = int'(cap[3:0]);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;
    arm_watchdog(5000.0, "core reset release");
    wait_status(32'h3, 32'h0, "CORE_RESET and BUSY to clear", status);
    if (lanes < 2 || lanes > 6)
      bench_fatal($sformatf("CAP 0x%08h gives %0d lanes", cap, lanes));
  endtask

  function automatic int unit_count(int table_count[string], string unit);
    return table_count.exists(unit) ? table_count[unit] : 0;
  endfunction

  string units [5] = '{"key normalizer", "similarity array", "similarity lanes", "top-r selector", "merge lanes"};

  // main
  initial begin : main
    int offset_on;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("error_limit=%d", error_limit));
    offset_on = 1;
    void'($value$plusargs("reset_offset=%d", offset_on));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    hclk_offset_ns = 0.1 + 0.001 * real'((seed * 7919 + 331) % 1700);
    u_keys.random_state = 32'h9E37_79B9 ^ seed;
    u_act.random_state = 32'h85EB_CA6B ^ (seed << 4);
    u_gather.random_state = 32'hC2B2_AE35 ^ (seed << 8);
    $display("reset offset seed %0d: %0d resets of %0d clk cycles, offset model %s, clk %.4f ns hclk %.3f ns offset %.3f ns",
             seed, resets, minimum_core_reset_cycles(), offset_on ? "on" : "off", period_ns, hclk_period_ns, hclk_offset_ns);

    power_up();
    // every fifth reset falls in the merge behind a stalled write
    for (int index = 0; index < resets; index++)
      reset_in_phase(index % 5 == 4 ? PHASE_MERGE : index % 5, index % 5 == 4);
    repeat (20) @(posedge clk);

    $display("resets by phase: idle %0d, keys %0d, similarity %0d, merge %0d, %0d of them with back-pressure, %0d behind a stalled write",
             phase_resets[0], phase_resets[1], phase_resets[2], phase_resets[3], backpressure_resets, write_stall_resets);
    $display("rst_gate against rst at assertion: 2 or more ahead %0d, 1 ahead %0d, together %0d, 1 behind %0d, 2 or more behind %0d",
             assertion_order[0], assertion_order[1], assertion_order[2], assertion_order[3], assertion_order[4]);
    $display("rst_gate against rst at release: 2 or more ahead %0d, 1 ahead %0d, together %0d, 1 behind %0d, 2 or more behind %0d",
             release_order[0], release_order[1], release_order[2], release_order[3], release_order[4]);
    $display("rst_gate high with rst low in %0d clk cycles at assertions and %0d at releases", gate_alone_assertion_cycles,
             gate_alone_release_cycles);
    $display("rst high with rst_gate low in %0d clk cycles at assertions and %0d at releases", rst_alone_assertion_cycles,
             rst_alone_release_cycles);
    foreach (units[index])
      $display("%s: hold check armed at %0d clk edges, %0d more with its own enable, %0d releases checked", units[index],
               unit_count(offset_edges, units[index]), unit_count(active_edges, units[index]),
               unit_count(releases_checked, units[index]));
    $display("rst after three clk edges at %0d assertions and %0d releases, rst_gate at %0d assertions and %0d releases",
             rst_late_assertions, rst_late_releases, gate_late_assertions, gate_late_releases);
    foreach (stage_edges[name])
      $display("first stage %s: %0d edges of rst_n, %0d resolved a cycle late", name, stage_edges[name], stage_late[name]);
    $display("merge lanes stalled at the first reset edge of %0d assertions, %0d of them with a first stage late, %0d with rst ahead of rst_gate, %0d with rst_gate ahead of rst",
             stalled_assertions, stalled_late_assertions, stalled_rst_first, stalled_gate_first);
    foreach (timing_faults[kind])
      $display("reset timing fault, %s: %0d times", kind, timing_faults[kind]);
    $display("%0d layers checked after %0d resets", layers_checked, resets_done);

    // the model must have reached the flops of the RTL and drawn the two resets apart
    if (offset_on) begin
      if (stage_edges.num() != 2)
        bench_error($sformatf("%0d first stages of the reset synchronizers under the offset model, expected 2", stage_edges.num()));
      foreach (stage_edges[name])
        if (stage_late[name] == 0 || stage_late[name] == stage_edges[name])
          bench_error($sformatf("first stage %s resolved %0d of %0d edges late, expected some but not all", name,
                                stage_late[name], stage_edges[name]));
      if (rst_late_assertions == 0 || rst_late_releases == 0)
        bench_error("rst never took three clk edges at an assertion or at a release, with the offset model on");
      if (gate_late_assertions == 0 || gate_late_releases == 0)
        bench_error("rst_gate never took three clk edges at an assertion or at a release, with the offset model on");
      if (rst_alone_assertion_cycles == 0 || rst_alone_release_cycles == 0)
        bench_error("rst never high with rst_gate low at an assertion or at a release, with the offset model on");
    end
    else begin
      if (late_total != 0)
        bench_error($sformatf("offset model off, but %0d first-stage edges resolved late", late_total));
      if (rst_alone_assertion_cycles + rst_alone_release_cycles != 0)
        bench_error($sformatf("offset model off, but rst high with rst_gate low in %0d clk cycles",
                              rst_alone_assertion_cycles + rst_alone_release_cycles));
    end

    if (error_count == 0)
      $display("RESET OFFSET PASS: seed %0d, %0d resets, %0d first-stage edges late, %0d stalled-merge assertions, rst_gate high with rst low in %0d cycles, rst high with rst_gate low in %0d cycles at assertions and %0d at releases",
               seed, resets_done, late_total, stalled_assertions, gate_alone_assertion_cycles + gate_alone_release_cycles,
               rst_alone_assertion_cycles, rst_alone_release_cycles);
    else
      $error("RESET OFFSET FAIL: seed %0d, %0d errors", seed, error_count);
    $finish;
  end

endmodule
