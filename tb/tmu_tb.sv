`timescale 1ns/1ps

module tmu_tb;
  import tmu_tb_pkg::*;

  real period_ns = 0.7407;
  real hclk_period_ns = 1.876;
  real hclk_offset_ns = 0.0;
  string test_name = "workload";
  int seed = 1;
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
  logic         test_mode = 0;
  logic         scan_en = 0;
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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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

  real clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // watchdog
  real deadline_ns = 0.0;
  real run_limit_ns = 200000.0;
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
      if ($realtime > run_limit_ns)
        bench_fatal("watchdog: run time limit");
    end
  end

  // core reset as the core sees it, two clk edges late on both edges, or
  // at once in test mode, where rst_n bypasses the synchronizer
  logic core_sync1 = 0;
  logic core_sync2 = 0;
  logic core_in_reset;
  int clk_edges = 0;

  assign core_in_reset = test_mode ? !rst_n : !core_sync2;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    if (clk_edges < 8)
      clk_edges <= clk_edges + 1;
  end

  // handshake outputs in core reset, and held requests
  bit rd_held = 0;
  bit wr_held = 0;
  bit gather_held = 0;
  logic [12:0]  rd_addr_held = '0;
  logic [12:0]  wr_addr_held = '0;
  logic [255:0] wr_data_held = '0;
  logic [31:0]  gather_data_held = '0;
  logic         gather_last_held = 0;

  always @(posedge clk) begin
    if (clk_edges >= 3) begin
      if (core_in_reset) begin
        if (key_ready || act_rd_valid || act_rdata_ready || act_wr_valid || gather_valid)
          bench_error($sformatf("handshake output high in core reset: key_ready %0d act_rd_valid %0d act_rdata_ready %0d act_wr_valid %0d gather_valid %0d",
                                key_ready, act_rd_valid, act_rdata_ready, act_wr_valid, gather_valid));
      end
      else begin
        if (rd_held && !(act_rd_valid && act_rd_addr == rd_addr_held))
          bench_error("act_rd_valid or act_rd_addr changed before the transfer");
        if (wr_held && !(act_wr_valid && act_wr_addr == wr_addr_held && act_wr_data == wr_data_held))
          bench_error("act_wr_valid, act_wr_addr or act_wr_data changed before the transfer");
        if (gather_held && !(gather_valid && gather_data == gather_data_held && gather_last == gather_last_held))
          bench_error("gather_valid, gather_data or gather_last changed before the transfer");
      end
    end
    rd_held <= !core_in_reset && act_rd_valid && !act_rd_ready;
    wr_held <= !core_in_reset && act_wr_valid && !act_wr_ready;
    gather_held <= !core_in_reset && gather_valid && !gather_ready;
    rd_addr_held <= act_rd_addr;
    wr_addr_held <= act_wr_addr;
    wr_data_held <= act_wr_data;
    gather_data_held <= gather_data;
    gather_last_held <= gather_last;
  end

  // gather_last only after the layer's last write
  bit layer_checking = 0;
  int expected_writes = 0;

  always @(posedge clk) begin
    if (layer_checking && gather_valid && gather_last && u_act.writes != expected_writes)
      bench_error($sformatf("gather_last presented after %0d of %0d activation writes", u_act.writes, expected_writes));
  end

  // the first pair of a layer is requested one read per cycle from its B beat 0 on,
  // since no earlier pair of the layer can hold its B reads
  bit rd_accepted_last = 0;

  always @(posedge clk) begin
    if (layer_checking && !core_in_reset && rd_accepted_last && u_act.reads >= 2 && u_act.reads < 2 * u_act.beats && !act_rd_valid)
      bench_error($sformatf("act_rd_valid low in the cycle after read %0d of the layer's first pair", u_act.reads));
    rd_accepted_last <= !core_in_reset && act_rd_valid && act_rd_ready;
  end

  // merge order: the merge list in the selector's order, score highest first and A index
  // lowest first among equal scores, and each pair requested as A beat 0, B beat 0, A beat 1
  // and so on, with its B beats written in order
  int order_pairs = 0;
  int order_beats = 0;
  int order_a [64];
  int order_b [64];

  function automatic logic [12:0] order_read_address(int index);
    int pair;
    int step;
    pair = index / (2 * order_beats);
    step = index % (2 * order_beats);
    return 13'((step % 2 == 0 ? 2 * order_a[pair] : 2 * order_b[pair] + 1) * 32 + step / 2);
  endfunction

  function automatic logic [12:0] order_write_address(int index);
    return 13'((2 * order_b[index / order_beats] + 1) * 32 + index % order_beats);
  endfunction

  always @(posedge clk) begin
    if (layer_checking && !core_in_reset) begin
      if (act_rd_valid && act_rd_ready && u_act.reads < 2 * order_pairs * order_beats &&
          act_rd_addr !== order_read_address(u_act.reads))
        bench_error($sformatf("merge read %0d of the layer is token %0d beat %0d, the merge list in the selector's order gives token %0d beat %0d",
                              u_act.reads, act_rd_addr[12:5], act_rd_addr[4:0], order_read_address(u_act.reads) >> 5,
                              order_read_address(u_act.reads) % 32));
      if (act_wr_valid && act_wr_ready && u_act.writes < order_pairs * order_beats &&
          act_wr_addr !== order_write_address(u_act.writes))
        bench_error($sformatf("merge write %0d of the layer is token %0d beat %0d, the merge list in the selector's order gives token %0d beat %0d",
                              u_act.writes, act_wr_addr[12:5], act_wr_addr[4:0], order_write_address(u_act.writes) >> 5,
                              order_write_address(u_act.writes) % 32));
    end
  end

  // fabric reset: hreadyout high and irq low once the reset has acted
  logic hresetn_sampled = 0;
  int hclk_edges = 0;

  always @(posedge hclk) begin
    if (hclk_edges >= 2 && !hresetn && !hresetn_sampled) begin
      if (hreadyout !== 1'b1)
        bench_error("hreadyout low during hresetn");
      if (irq !== 1'b0)
        bench_error("irq high during hresetn");
    end
    hresetn_sampled <= hresetn;
    if (hclk_edges < 8)
      hclk_edges <= hclk_edges + 1;
  end

  // status stream, in hclk edges from power-up
  bit stream_watch = 0;
  bit stream_key_break = 0;
  longint hclk_count = 0;
  longint stream_first_read = -1;
  longint stream_done_read = -1;
  longint stream_irq_high = -1;
  int stream_missed = 0;

  // end of a run: DONE, irq and RESULT against the register traffic at the ports
  int active_layer = -1;
  int final_layer = -1;
  logic [31:0] result_expected = '0;
  bit done_allowed = 0;
  bit aborted_allowed = 0;
  bit done_seen = 0;
  bit result_due = 0;
  bit busy_required = 0;
  bit done_forbidden = 0;
  int busy_seen_layer = -1;
  logic [2:0] irq_enable_seen = '0;
  bit key_error_allowed = 0;
  bit run_key_break = 0;
  bit status_read = 0;
  bit data_phase = 0;
  bit data_write = 0;
  logic [11:0] data_address = '0;
  logic [15:0] threshold_register = THRESHOLD_RESET;
  int threshold_writes = 0;

  // DONE at the ports: the core's done rises at the clk edge after the run's last gather entry,
  // crosses through two hclk flops and sets DONE at the next edge, so STATUS reads show it from
  // the fourth hclk edge after that clk edge on. An hclk edge within 1.5 ps of the clk edge may
  // sample either value, so it is not counted and the third edge is allowed as well.
  bit layer_tracing = 0;
  bit run_fabric_reset = 1;
  bit done_rise_next = 0;
  real done_rise_ns = -1.0;
  int done_edges = 0;
  bit done_edge_close = 0;

  always @(posedge clk) begin
    if (done_rise_next) begin
      done_rise_ns = $realtime;
      done_edges = 0;
      done_edge_close = 0;
      done_rise_next = 0;
    end
    if ((layer_checking || layer_tracing) && active_layer == final_layer && gather_valid && gather_ready && gather_last) begin
      done_allowed = 1;
      if (run_key_break)
        key_error_allowed = 1;
      busy_required = 0;
      done_rise_next = !run_fabric_reset;
    end
  end

  always @(negedge rst_n) begin
    aborted_allowed = 1;
    done_rise_next = 0;
    done_rise_ns = -1.0;
  end

  always @(posedge hclk) begin
    if (done_rise_ns >= 0.0) begin
      if ($realtime > done_rise_ns + 0.0015)
        done_edges++;
      else if ($realtime > done_rise_ns - 0.0015)
        done_edge_close = 1;
    end
    status_read = hready && data_phase && !data_write && !hresp && data_address == REG_STATUS;
    if (hresetn && hresetn_sampled && irq === 1'b1 && !(done_allowed && irq_enable_seen[0]) &&
        !(aborted_allowed && irq_enable_seen[1]) && !(key_error_allowed && irq_enable_seen[2]))
      bench_error($sformatf("irq high with IRQ_ENABLE 0x%0h before the run's last gather entry or a core reset", irq_enable_seen));

    // irq is formed from STATUS and IRQ_ENABLE alone, so every STATUS read also judges irq
    if (status_read && irq !== ((hrdata[STATUS_DONE] & irq_enable_seen[0]) | (hrdata[STATUS_ABORTED] & irq_enable_seen[1]) |
                                (hrdata[STATUS_KEY_ERROR] & irq_enable_seen[2])))
      bench_error($sformatf("irq %0d with STATUS 0x%08h and IRQ_ENABLE 0x%0h", irq, hrdata, irq_enable_seen));

    if (hready && data_phase) begin
      if (result_due) begin
        if (!hresp && !data_write && data_address == REG_RESULT && hrdata !== result_expected)
          bench_error($sformatf("RESULT 0x%08h right after DONE was seen, expected 0x%08h", hrdata, result_expected));
        result_due = 0;
      end
      if (!hresp && data_write) begin
        if (data_address == REG_IRQ_ENABLE)
          irq_enable_seen = hwdata[2:0];
        if (data_address == REG_STATUS && hwdata[STATUS_DONE]) begin
          done_allowed = 0;
          done_seen = 0;
          done_rise_ns = -1.0;
        end
        if (data_address == REG_CTRL && hwdata[0])
          run_fabric_reset = 0;
        if (data_address == REG_STATUS && hwdata[STATUS_ABORTED])
          aborted_allowed = 0;
        if (data_address == REG_STATUS && hwdata[STATUS_KEY_ERROR])
          key_error_allowed = 0;
        if (data_address == REG_THRESHOLD) begin
          threshold_register = hwdata[15:0];
          threshold_writes++;
        end
      end
      if (!hresp && !data_write && data_address == REG_STATUS && done_rise_ns >= 0.0) begin
        if (hrdata[STATUS_DONE] && done_edges < (done_edge_close ? 3 : 4))
          bench_error($sformatf("STATUS 0x%08h: DONE read at hclk edge %0d after the clk edge that follows the run's last gather entry, before the fourth",
                                hrdata, done_edges));
        if (!hrdata[STATUS_DONE] && done_edges >= 4)
          bench_error($sformatf("STATUS 0x%08h: DONE not read at hclk edge %0d after the clk edge that follows the run's last gather entry",
                                hrdata, done_edges));
        if (hrdata[STATUS_DONE])
          done_rise_ns = -1.0;
      end
      if (!hresp && !data_write && data_address == REG_STATUS) begin
        if (hrdata[STATUS_DONE] && !done_allowed)
          bench_error($sformatf("STATUS 0x%08h: DONE set before the run's last gather entry was accepted", hrdata));
        if (hrdata[STATUS_ABORTED] && !aborted_allowed)
          bench_error($sformatf("STATUS 0x%08h: ABORTED set with no core reset", hrdata));
        if (hrdata[STATUS_KEY_ERROR] && !key_error_allowed)
          bench_error($sformatf("STATUS 0x%08h: KEY_ERROR set before the last gather entry of a run with a key break", hrdata));
        if (hrdata[STATUS_DONE] && !done_seen) begin
          done_seen = 1;
          result_due = 1;
        end
        if (busy_required) begin
          if (!hrdata[STATUS_BUSY])
            bench_error($sformatf("STATUS 0x%08h: BUSY clear in layer %0d, before the last layer of the run across hresetn ended",
                                  hrdata, active_layer));
          busy_seen_layer = active_layer;
        end
        if (done_forbidden && (hrdata[STATUS_DONE] || hrdata[STATUS_KEY_ERROR]))
          bench_error($sformatf("STATUS 0x%08h: DONE or KEY_ERROR set by a run across hresetn", hrdata));
      end
    end

    if (stream_watch) begin
      if (status_read && stream_first_read < 0)
        stream_first_read = hclk_count;
      if (stream_first_read >= 0 && stream_done_read < 0) begin
        if (!status_read)
          stream_missed++;
        else if (hrdata[STATUS_DONE])
          stream_done_read = hclk_count;
      end
      if (status_read && hrdata[STATUS_KEY_ERROR] != (hrdata[STATUS_DONE] && stream_key_break))
        bench_error($sformatf("STATUS 0x%08h: KEY_ERROR and DONE apart in a run %s a key break", hrdata,
                              stream_key_break ? "with" : "without"));
      if (irq === 1'b1 && stream_irq_high < 0)
        stream_irq_high = hclk_count;
    end
    hclk_count++;
    if (hready) begin
      data_phase = hsel && htrans[1] && hsize == 3'd2 && haddr[1:0] == 2'b00;
      data_write = hwrite;
      data_address = haddr;
    end

    if (!hresetn) begin
      run_fabric_reset = 1;
      done_rise_next = 0;
      done_rise_ns = -1.0;
      done_allowed = 0;
      aborted_allowed = 0;
      done_seen = 0;
      result_due = 0;
      irq_enable_seen = '0;
      key_error_allowed = 0;
      data_phase = 0;
      threshold_register = THRESHOLD_RESET;
    end
  end

  // case vectors
  string cases_folder = "tests/cases";
  string case_name = "";
  int case_runs = 0;
  int case_layers = 0;
  int run_tokens [64];
  int run_merge [64];
  int run_beats [64];
  int run_layers [64];
  bit run_new_seq [64];
  logic [15:0] run_threshold [64];
  bit case_threshold = 0;
  int run_first_layer [64];
  int run_layer_count [64];
  int layer_tokens [256];
  int layer_merged [256];
  int lanes = 0;

  function automatic string case_file(string kind, int layer);
    return $sformatf("%s/%s/%s_%0d.hex", cases_folder, case_name, kind, layer);
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic logic [31:0] expected_result(int run);
    int last;
    last = run_first_layer[run] + run_layer_count[run] - 1;
    return {8'd0, 8'(run_layer_count[run]), 7'd0, 9'(layer_tokens[last] - layer_merged[last])};
  endfunction

  // E of a layer, counted from its edge file against the run's T
  function automatic int eligible_edges(int layer, int tokens, logic [15:0] threshold);
    logic [31:0] edge_words [0:127];
    int count;
    if (!file_exists(case_file("edges", layer)))
      bench_fatal($sformatf("case %s: missing edges_%0d.hex", case_name, layer));
    $readmemh(case_file("edges", layer), edge_words, 0, (tokens + 1) / 2 - 1);
    count = 0;
    for (int a = 0; a < (tokens + 1) / 2; a++) begin
      if ($signed(edge_words[a][31:16]) >= $signed(threshold))
        count++;
    end
    return count;
  endfunction

  // the first m edges in the selector's order; eligible edges score above every other, so
  // the first m are eligible
  function automatic void load_merge_order(int layer, int tokens, int merged, int beats);
    logic [31:0] edge_words [0:127];
    bit taken [128];
    int best;
    order_pairs = merged;
    order_beats = beats;
    if (merged == 0)
      return;
    if (!file_exists(case_file("edges", layer)))
      bench_fatal($sformatf("case %s: missing edges_%0d.hex", case_name, layer));
    $readmemh(case_file("edges", layer), edge_words, 0, (tokens + 1) / 2 - 1);
    foreach (taken[a])
      taken[a] = 0;
    for (int pair = 0; pair < merged; pair++) begin
      best = -1;
      for (int a = 0; a < (tokens + 1) / 2; a++) begin
        if (!taken[a] && (best < 0 || $signed(edge_words[a][31:16]) > $signed(edge_words[best][31:16])))
          best = a;
      end
      taken[best] = 1;
      order_a[pair] = best;
      order_b[pair] = int'(edge_words[best][7:0]);
    end
  endfunction

  function automatic void load_case(string name);
    logic [31:0] header [0:1];
    logic [31:0] run_words [0:127];
    logic [31:0] layer_words [0:255];
    logic [31:0] threshold_words [0:63];
    string folder;
    int layer;
    int tokens;
    int merged;

    case_name = name;
    folder = $sformatf("%s/%s", cases_folder, name);
    foreach (run_words[index])
      run_words[index] = '0;
    foreach (layer_words[index])
      layer_words[index] = '0;
    if (!file_exists({folder, "/case.hex"}) || !file_exists({folder, "/runs.hex"}) || !file_exists({folder, "/layers.hex"}))
      bench_fatal($sformatf("case %s: missing case.hex, runs.hex or layers.hex", name));
    $readmemh({folder, "/case.hex"}, header);
    case_runs = int'(header[0]);
    case_layers = int'(header[1]);
    if (case_runs < 1 || case_runs > 64 || case_layers < 1 || case_layers > 256)
      bench_fatal($sformatf("case %s: %0d runs and %0d layers cannot be right", name, case_runs, case_layers));
    $readmemh({folder, "/runs.hex"}, run_words, 0, 2 * case_runs - 1);
    $readmemh({folder, "/layers.hex"}, layer_words, 0, case_layers - 1);

    // a case without threshold.hex runs at the reset value of THRESHOLD
    foreach (threshold_words[index])
      threshold_words[index] = {16'd0, THRESHOLD_RESET};
    case_threshold = file_exists({folder, "/threshold.hex"});
    if (case_threshold)
      $readmemh({folder, "/threshold.hex"}, threshold_words, 0, case_runs - 1);

    // split the layers into runs as the sequencer must
    layer = 0;
    for (int run = 0; run < case_runs; run++) begin
      run_tokens[run] = int'(run_words[2 * run][8:0]);
      run_merge[run] = int'(run_words[2 * run + 1][6:0]);
      run_beats[run] = int'(run_words[2 * run + 1][12:8]);
      run_layers[run] = int'(run_words[2 * run + 1][23:16]);
      run_new_seq[run] = run_words[2 * run + 1][24];
      run_threshold[run] = threshold_words[run][15:0];
      run_first_layer[run] = layer;
      run_layer_count[run] = 0;
      tokens = run_tokens[run];
      while (run_layer_count[run] < run_layers[run] && tokens >= 2) begin
        if (layer >= case_layers)
          bench_fatal($sformatf("case %s: runs.hex asks for more layers than layers.hex holds", name));
        layer_tokens[layer] = int'(layer_words[layer][24:16]);
        layer_merged[layer] = int'(layer_words[layer][14:8]);
        merged = minimum(minimum(run_merge[run], (tokens + 1) / 2), eligible_edges(layer, tokens, run_threshold[run]));
        if (layer_tokens[layer] != tokens || layer_merged[layer] != merged)
          bench_fatal($sformatf("case %s layer %0d: layers.hex gives N %0d m %0d, the specification gives N %0d m %0d",
                                name, layer, layer_tokens[layer], layer_merged[layer], tokens, merged));
        tokens = tokens - merged;
        run_layer_count[run]++;
        layer++;
      end
    end
    if (layer != case_layers)
      bench_fatal($sformatf("case %s: layers.hex holds %0d layers, the runs make %0d", name, case_layers, layer));

    if (!file_exists({folder, "/result.hex"}))
      bench_fatal($sformatf("case %s: missing result.hex", name));
    $readmemh({folder, "/result.hex"}, run_words, 0, case_runs - 1);
    for (int run = 0; run < case_runs; run++) begin
      if (run_words[run] != expected_result(run))
        bench_fatal($sformatf("case %s run %0d: result.hex gives 0x%08h, the layers give 0x%08h",
                              name, run, run_words[run], expected_result(run)));
    end
  endfunction

  // agents
  bit figures = 0;
  int key_early_last = -1;
  bit key_missing_last = 0;
  int key_break_index = 0;
  real start_time = 0.0;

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
    layer_checking = 0;
  endfunction

  function automatic int run_of_layer(int layer);
    int run;
    run = 0;
    while (run + 1 < case_runs && run_first_layer[run + 1] <= layer)
      run++;
    return run;
  endfunction

  function automatic void setup_layer(int layer);
    int run;
    int tokens;
    int merged;
    run = run_of_layer(layer);
    tokens = layer_tokens[layer];
    merged = layer_merged[layer];
    u_act.start_layer(tokens, run_beats[run]);
    u_gather.start_layer(case_file("gather", layer), tokens - merged, $sformatf("%s layer %0d", case_name, layer));
    expected_writes = merged * run_beats[run];
    load_merge_order(layer, tokens, merged, run_beats[run]);
    active_layer = layer;
    layer_checking = 1;
  endfunction

  function automatic real layer_budget_ns(int layer);
    int tokens;
    int beats;
    int cycles;
    tokens = layer_tokens[layer];
    beats = run_beats[run_of_layer(layer)];
    cycles = 40 * tokens + ((tokens + 1) / 2) * ((tokens / 2 + 1) / 2) * 8 + 12 * layer_merged[layer] * beats + 4000;
    return cycles * period_ns;
  endfunction

  // a beat still presented from an idle check is withdrawn first, so that the
  // layer always starts from its beat 0.
  task automatic present_keys(int layer);
    if (key_valid) begin
      u_keys.stop();
      @(posedge clk);
    end
    u_keys.load(case_file("keys", layer), layer_tokens[layer]);
    if (layer == run_first_layer[run_of_layer(layer)] + key_break_index) begin
      u_keys.early_last = key_early_last;
      u_keys.last_on_final = !key_missing_last;
    end
    u_keys.start();
  endtask

  // registers
  task automatic write_config(int tokens, int merge, int beats, int layers);
    @(posedge hclk);
    u_ahb.write(REG_TOKENS, tokens);
    u_ahb.write(REG_MERGE, merge);
    u_ahb.write(REG_BEATS, beats);
    u_ahb.write(REG_LAYERS, layers);
  endtask

  task automatic read_status(output logic [31:0] status);
    @(posedge hclk);
    u_ahb.read(REG_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what,
                             output logic [31:0] status);
    int count;
    count = 0;
    read_status(status);
    while ((status & mask) != value) begin
      count++;
      if (count >= reads) begin
        bench_error($sformatf("STATUS 0x%08h after %0d reads, waiting for %s", status, count, what));
        return;
      end
      read_status(status);
    end
  endtask

  task automatic check_register_values(int tokens, int merge, int beats, int layers, int threshold = -1);
    @(posedge hclk);
    u_ahb.read_expect(REG_TOKENS, tokens);
    u_ahb.read_expect(REG_MERGE, merge);
    u_ahb.read_expect(REG_BEATS, beats);
    u_ahb.read_expect(REG_LAYERS, layers);
    if (threshold >= 0)
      u_ahb.read_expect(REG_THRESHOLD, threshold);
  endtask

  // written only when the register holds another value, so that a case at the
  // reset value makes the same bus traffic as before THRESHOLD existed
  task automatic write_threshold(logic [15:0] value);
    if (threshold_register == value)
      return;
    @(posedge hclk);
    u_ahb.write(REG_THRESHOLD, {16'd0, value});
  endtask

  // runs and layers
  localparam int START_PLAIN = 0;
  localparam int START_WITH_CONFIG = 1;
  localparam int START_RETRY = 2;

  task automatic start_run_body(int run, int mode, bit read_busy);
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    logic [31:0] start_word;
    logic [31:0] status;
    int layer;
    int accepted;

    layer = run_first_layer[run];
    final_layer = layer + run_layer_count[run] - 1;
    result_expected = expected_result(run);
    run_key_break = key_early_last >= 0 || key_missing_last;
    if (mode != START_RETRY) begin
      write_config(run_tokens[run], run_merge[run], run_beats[run], run_layers[run]);
      write_threshold(run_threshold[run]);
    end
    setup_layer(layer);
    present_keys(layer);
    if (mode != START_RETRY)
      repeat (4) @(posedge clk);
    if (u_keys.accepted != 0)
      bench_error("key beat accepted before START");
    start_word = {30'd0, run_new_seq[run], 1'b1};

    @(posedge hclk);
    case (mode)
      START_PLAIN: begin
        u_ahb.write(REG_CTRL, start_word);
        start_time = $realtime;
      end
      START_WITH_CONFIG: begin
        list.push_back(u_ahb.transfer(1, REG_CTRL, start_word));
        list.push_back(u_ahb.transfer(1, REG_TOKENS, run_tokens[run] - 1));
        list.push_back(u_ahb.transfer(1, REG_MERGE, run_merge[run] == 0 ? 1 : run_merge[run] - 1));
        list.push_back(u_ahb.transfer(1, REG_BEATS, run_beats[run] == 24 ? 1 : run_beats[run] + 1));
        list.push_back(u_ahb.transfer(1, REG_LAYERS, run_layers[run] + 1));
        list.push_back(u_ahb.transfer(1, REG_THRESHOLD, {16'd0, ~run_threshold[run]}));
        list.push_back(u_ahb.transfer(1, REG_CTRL, start_word));
        u_ahb.run(list, results);
        start_time = results[0].finished;
        for (int index = 0; index < results.size(); index++) begin
          if (results[index].error != (index > 0))
            bench_error($sformatf("transfer %0d after START got %s", index, results[index].error ? "ERROR" : "OKAY"));
        end
      end
      START_RETRY: begin
        for (int index = 0; index < 40; index++)
          list.push_back(u_ahb.transfer(1, REG_CTRL, start_word));
        u_ahb.run(list, results);
        accepted = 0;
        for (int index = 0; index < results.size(); index++) begin
          if (!results[index].error) begin
            accepted++;
            if (accepted == 1) begin
              $display("START accepted at attempt %0d after the core reset", index);
              start_time = results[index].finished;
            end
          end
        end
        if (accepted != 1)
          bench_error($sformatf("%0d of 40 back-to-back STARTs accepted after the core reset, expected 1", accepted));
      end
      default: ;
    endcase
    if (!read_busy)
      return;

    u_ahb.read(REG_STATUS, status);
    if (!status[STATUS_BUSY])
      bench_error($sformatf("STATUS 0x%08h right after START, BUSY clear", status));
    if (mode == START_WITH_CONFIG)
      check_register_values(run_tokens[run], run_merge[run], run_beats[run], run_layers[run], run_threshold[run]);
  endtask

  // last key beat accepted to first merge read request: the pass, F_SIM = 14 + ((NB - 1) mod L)
  // and T_TAIL = 8. The count holds under back-pressure too, since no port handshake lies on it.
  function automatic longint similarity_cycles_expected(int tokens);
    int a_tokens;
    int b_tokens;
    a_tokens = (tokens + 1) / 2;
    b_tokens = tokens / 2;
    return longint'(a_tokens) * longint'((b_tokens + lanes - 1) / lanes) * 8 + 14 + (b_tokens - 1) % lanes + 8;
  endfunction

  // the tail as the ports show it: the last key to the first read, less the pass and F_SIM
  int port_tail_layers = 0;
  longint port_tail_low = 0;
  longint port_tail_high = 0;

  task automatic check_layer(int layer);
    int run;
    int tokens;
    int merged;
    int beats;
    longint similarity;
    longint tail;
    string label;
    run = run_of_layer(layer);
    tokens = layer_tokens[layer];
    merged = layer_merged[layer];
    beats = run_beats[run];
    label = $sformatf("%s layer %0d", case_name, layer);
    if (u_keys.accepted != 8 * tokens)
      bench_error($sformatf("%s: %0d key beats accepted, expected %0d", label, u_keys.accepted, 8 * tokens));
    if (u_keys.first_time <= start_time)
      bench_error($sformatf("%s: first key beat accepted before START", label));
    if (u_act.reads != 2 * merged * beats)
      bench_error($sformatf("%s: %0d activation reads, expected %0d", label, u_act.reads, 2 * merged * beats));
    if (u_act.writes != merged * beats)
      bench_error($sformatf("%s: %0d activation writes, expected %0d", label, u_act.writes, merged * beats));
    if (u_gather.received != tokens - merged)
      bench_error($sformatf("%s: %0d gather entries, expected %0d", label, u_gather.received, tokens - merged));
    if (u_act.compare(case_file("act_final", layer), label) != 0)
      bench_error($sformatf("%s: activation buffer differs from act_final_%0d", label, layer));
    similarity = u_act.first_read_cycle - u_keys.last_cycle;
    if (merged > 0) begin
      tail = similarity - similarity_cycles_expected(tokens) + 8;
      if (port_tail_layers == 0 || tail < port_tail_low)
        port_tail_low = tail;
      if (port_tail_layers == 0 || tail > port_tail_high)
        port_tail_high = tail;
      port_tail_layers++;
    end
    if (merged > 0 && similarity != similarity_cycles_expected(tokens))
      bench_error($sformatf("%s: %0d cycles from the last key to the first read, the specification gives %0d",
                            label, similarity, similarity_cycles_expected(tokens)));
    if (merged > 0)
      $display("%s: N %0d m %0d D %0d, %0d cycles from the last key to the first read, %0d cycles of merge", label,
               tokens, merged, 16 * beats, u_act.first_read_cycle - u_keys.last_cycle,
               u_act.last_write_cycle - u_act.first_read_cycle);
    else
      $display("%s: N %0d, no merge", label, tokens);
  endtask

  task automatic print_figures(int layer);
    int tokens;
    longint similarity;
    longint merge;
    longint pass;
    int merged;
    tokens = layer_tokens[layer];
    merged = layer_merged[layer];
    similarity = u_act.first_read_cycle - u_keys.last_cycle;
    merge = u_act.last_write_cycle - u_act.first_read_cycle;
    pass = longint'((tokens + 1) / 2) * longint'((tokens / 2 + lanes - 1) / lanes) * 8;
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE similarity_cycles %0d", similarity);
    $display("FIGURE merge_cycles %0d", merge);
    $display("FIGURE merged_pairs %0d", merged);
    $display("FIGURE pass_overhead_cycles %0d", similarity - pass);
    if (real'(similarity) < 0.95 * real'(pass) || real'(similarity) > 1.05 * real'(pass))
      bench_error($sformatf("similarity pass took %0d cycles, %0d expected within 5%%", similarity, pass));
    if (real'(merge) < 0.95 * 48.0 * real'(merged) || real'(merge) > 1.05 * 48.0 * real'(merged))
      bench_error($sformatf("merge took %0d cycles, %0d expected within 5%%", merge, 48 * merged));
  endtask

  // STATUS and RESULT read back to back, so that RESULT is seen in the
  // transfer right after the one that first shows DONE
  task automatic read_status_result(output logic [31:0] status, output logic [31:0] result);
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    list.push_back(u_ahb.transfer(0, REG_STATUS, 0));
    list.push_back(u_ahb.transfer(0, REG_RESULT, 0));
    @(posedge hclk);
    u_ahb.run(list, results);
    status = results[0].rdata;
    result = results[1].rdata;
  endtask

  bit polling = 0;

  task automatic poll_status();
    logic [31:0] status;
    logic [31:0] result;
    while (polling)
      read_status_result(status, result);
  endtask

  // runs the layers of a started run and checks each, while STATUS is polled.
  // Returns right after the last layer's gather_last has been accepted and checked.
  task automatic process_layers_body(int run);
    polling = 1;
    fork
      poll_status();
      begin
        check_layers(run);
        polling = 0;
      end
    join
  endtask

  task automatic check_layers(int run);
    int layer;
    for (int index = 0; index < run_layer_count[run]; index++) begin
      layer = run_first_layer[run] + index;
      if (index > 0) begin
        setup_layer(layer);
        present_keys(layer);
      end
      arm_watchdog(layer_budget_ns(layer), $sformatf("%s layer %0d", case_name, layer));
      while (!u_gather.layer_done)
        @(posedge clk);
      check_layer(layer);
      if (figures && layer == 0)
        print_figures(layer);
      abandon_layer();
      if (layer + 1 < case_layers)
        u_act.load(case_file("act_init", layer + 1));
    end
  endtask


  task automatic end_run_body(int run, bit key_error);
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected;
    int reads;
    arm_watchdog(2000.0, "end of run");
    reads = 0;
    do begin
      read_status_result(status, result);
      reads++;
    end while (status[STATUS_BUSY] && reads < 200);
    if (status[STATUS_BUSY])
      bench_error($sformatf("%s run %0d: BUSY still set after %0d reads at the end of the run", case_name, run, reads));
    expected = 32'h0;
    expected[STATUS_DONE] = 1;
    expected[STATUS_KEY_ERROR] = key_error;
    if (status != expected)
      bench_error($sformatf("%s run %0d: STATUS 0x%08h at the end, expected 0x%08h", case_name, run, status, expected));
    @(posedge hclk);
    u_ahb.read_expect(REG_RESULT, expected_result(run));
    @(posedge hclk);
    if (irq !== (irq_enable_seen[0] | (key_error & irq_enable_seen[2])))
      bench_error($sformatf("irq %0d with DONE set, KEY_ERROR %0d and IRQ_ENABLE 0x%0h", irq, key_error, irq_enable_seen));
    u_ahb.write(REG_STATUS, 32'h1C);
    u_ahb.read_expect(REG_STATUS, 32'h0);
    @(posedge hclk);
    if (irq !== 1'b0)
      bench_error("irq high after DONE was cleared");
  endtask

  task automatic run_case_body(string name, int first, int last, int mode);
    load_case(name);
    if (last < 0 || last >= case_runs)
      last = case_runs - 1;
    u_act.clear();
    u_act.load(case_file("act_init", run_first_layer[first]));
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    for (int run = first; run <= last; run++) begin
      arm_watchdog(layer_budget_ns(run_first_layer[run]), $sformatf("%s run %0d start", name, run));
      start_run_body(run, mode, 1);
      process_layers_body(run);
      end_run_body(run, key_early_last >= 0 || key_missing_last);
    end
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
    $display("case %s runs %0d to %0d checked", name, first, last);
  endtask

  // the procedures above run in one server process, so that each is compiled
  // once instead of being expanded at every call site.
  localparam int DO_RUN_CASE = 0;
  localparam int DO_START_RUN = 1;
  localparam int DO_PROCESS_LAYERS = 2;
  localparam int DO_END_RUN = 3;

  int procedure = 0;
  bit procedure_pending = 0;
  string procedure_name = "";
  int procedure_argument [3];

  initial begin : procedures
    forever begin
      wait (procedure_pending);
      case (procedure)
        DO_RUN_CASE: run_case_body(procedure_name, procedure_argument[0], procedure_argument[1], procedure_argument[2]);
        DO_START_RUN: start_run_body(procedure_argument[0], procedure_argument[1], procedure_argument[2] != 0);
        DO_PROCESS_LAYERS: process_layers_body(procedure_argument[0]);
        default: end_run_body(procedure_argument[0], procedure_argument[1] != 0);
      endcase
      procedure_pending = 0;
    end
  end

  task automatic call_procedure(int which, string name, int first, int second, int third);
    procedure = which;
    procedure_name = name;
    procedure_argument[0] = first;
    procedure_argument[1] = second;
    procedure_argument[2] = third;
    procedure_pending = 1;
    wait (!procedure_pending);
  endtask

  task automatic run_case_runs(string name, int first, int last, int mode = START_PLAIN);
    call_procedure(DO_RUN_CASE, name, first, last, mode);
  endtask

  task automatic run_case(string name);
    call_procedure(DO_RUN_CASE, name, 0, -1, START_PLAIN);
  endtask

  task automatic start_run(int run, int mode, bit read_busy = 1);
    call_procedure(DO_START_RUN, "", run, mode, int'(read_busy));
  endtask

  task automatic process_layers(int run);
    call_procedure(DO_PROCESS_LAYERS, "", run, 0, 0);
  endtask

  task automatic end_run(int run, bit key_error);
    call_procedure(DO_END_RUN, "", run, int'(key_error), 0);
  endtask

  // resets
  int core_reset_cycles = 0;
  real core_release_time = 0.0;

  // rst_n must stay low for 16 clk cycles and for 8 hclk cycles
  function automatic int minimum_core_reset_cycles();
    real length_ns;
    length_ns = 16.0 * period_ns;
    if (8.0 * hclk_period_ns > length_ns)
      length_ns = 8.0 * hclk_period_ns;
    return int'($ceil(length_ns / period_ns));
  endfunction

  // asserts rst_n asynchronously, away from clk edges, for the given number of
  // clk cycles, and abandons the layer once the reset has acted.
  task automatic core_reset_pulse(int cycles);
    real fall;
    @(posedge clk);
    #(0.3 * period_ns);
    fall = $realtime;
    rst_n = 0;
    repeat (3) @(posedge clk);
    u_keys.stop();
    abandon_layer();
    #(fall + cycles * period_ns - $realtime);
    rst_n = 1;
    core_release_time = $realtime;
  endtask

  // polls STATUS during a core reset; once CORE_RESET is seen, and while
  // rst_n is still low, a START must be refused.
  task automatic watch_core_reset(output bit seen, input bit try_start = 1);
    logic [31:0] status;
    bit refused;
    seen = 0;
    refused = !try_start;
    for (int reads = 0; reads < 60; reads++) begin
      @(posedge hclk);
      if (seen && !refused && rst_n === 1'b0) begin
        u_ahb.write(REG_CTRL, 32'h3, 1);
        refused = 1;
      end
      else begin
        u_ahb.read(REG_STATUS, status);
        if (status[STATUS_CORE_RESET])
          seen = 1;
      end
      if (seen && (refused || rst_n === 1'b1))
        break;
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    arm_watchdog(5000.0, "core reset release");
    wait_status(32'h3, 32'h0, 100, "CORE_RESET and BUSY to clear", status);
  endtask

  // call right after a rising hclk edge. The first address phase after the
  // reset can be driven as soon as this returns.
  task automatic fabric_reset_now(int cycles);
    hresetn <= #(DRIVE_DELAY) 0;
    repeat (cycles) @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge hclk);
    fabric_reset_now(cycles);
  endtask

  task automatic power_up();
    logic [31:0] cap;
    rst_n = 0;
    hresetn = 0;
    clocks_on = 1;
    repeat (40) @(posedge clk);
    fabric_reset_pulse(1);
    u_ahb.read(REG_CAP, cap);
    lanes = int'(cap[3:0]);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;
    wait_core_ready();
    if (lanes < 2 || lanes > 6)
      bench_error($sformatf("CAP 0x%08h gives %0d lanes", cap, lanes));
  endtask

  // expect the core to stay idle for a while with keys presented
  task automatic check_idle(int cycles, string what);
    int reads;
    int writes;
    int entries;
    reads = u_act.reads;
    writes = u_act.writes;
    repeat (cycles) @(posedge clk);
    if (u_keys.accepted != 0)
      bench_error($sformatf("%s: %0d key beats accepted with no run", what, u_keys.accepted));
    if (u_act.reads != reads || u_act.writes != writes)
      bench_error($sformatf("%s: activation traffic with no run", what));
  endtask

  // tests
  task automatic test_workload();
    figures = 1;
    run_limit_ns = 400000.0;
    run_case("workload");
  endtask

  task automatic test_stalls();
    set_backpressure(1);
    run_case("small");
    run_case("stall");
    run_case("sequence");
  endtask

  task automatic test_extremes();
    run_case("n2");
    run_case("r0");
    run_case("rbig");
    run_case("keys");
    run_case("norms");
    run_case("bf16");
    run_case("sequence");
    run_case("stall");
  endtask

  task automatic core_reset_during(string phase, int cycles);
    logic [31:0] status;
    logic [31:0] expected;
    bit seen;
    load_case("bf16");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h2);
    start_run(0, START_PLAIN);
    arm_watchdog(layer_budget_ns(0), {"core reset during ", phase});
    case (phase)
      "keys": while (u_keys.accepted < 4 * layer_tokens[0]) @(posedge clk);
      "similarity": begin
        while (!u_keys.done()) @(posedge clk);
        repeat (20) @(posedge clk);
      end
      default: while (u_act.reads < 8) @(posedge clk);
    endcase
    if (phase == "similarity" && u_act.read_seen)
      bench_error("reset meant for the similarity pass came after the first activation read");
    fork
      core_reset_pulse(cycles);
      watch_core_reset(seen);
    join
    if (!seen)
      bench_error({"CORE_RESET never read as set during a core reset in ", phase});
    wait_core_ready();
    read_status(status);
    expected = 32'h0;
    expected[STATUS_ABORTED] = 1;
    if (status != expected)
      bench_error($sformatf("STATUS 0x%08h after a core reset in %s, expected 0x%08h", status, phase, expected));
    @(posedge hclk);
    if (irq !== 1'b1)
      bench_error("irq low with ABORTED and IRQ_ENABLE[1] set");
    check_register_values(run_tokens[0], run_merge[0], run_beats[0], run_layers[0]);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h2);
    u_ahb.write(REG_STATUS, 32'h8);
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
    @(posedge hclk);
    if (irq !== 1'b0)
      bench_error("irq high after ABORTED was cleared");
    present_keys(0);
    check_idle(60, {"after a core reset in ", phase});
    u_keys.stop();
  endtask

  // hresetn alone in one layer of a run of several layers: every layer of the run
  // still runs and is checked, BUSY holds until the last one ends, and DONE and
  // RESULT stay as the reset left them
  task automatic fabric_reset_in_layer(string name, int index, bit in_merge);
    logic [31:0] status;
    int layer;
    load_case(name);
    if (run_layer_count[0] < 3 || index >= run_layer_count[0])
      bench_fatal($sformatf("case %s: %0d layers, layer %0d cannot take hresetn", name, run_layer_count[0], index));
    layer = run_first_layer[0] + index;
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h3);
    start_run(0, START_PLAIN);
    busy_seen_layer = -1;
    fork
      process_layers(0);
      begin
        while (active_layer != layer || !u_keys.done() || (in_merge && u_act.reads == 0))
          @(posedge clk);
        fabric_reset_pulse(2);
        busy_required = 1;
        done_forbidden = 1;
      end
    join
    if (busy_seen_layer != final_layer)
      bench_error($sformatf("BUSY not read in the last layer of the run across hresetn in layer %0d", layer));
    wait_status(32'h1, 32'h0, 200, "BUSY to clear after the run that hresetn crossed", status);
    if (status != 32'h0)
      bench_error($sformatf("STATUS 0x%08h after a run that hresetn crossed in layer %0d, expected 0", status, layer));
    u_ahb.read_expect(REG_RESULT, 32'h0);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0);
    if (case_threshold)
      u_ahb.read_expect(REG_THRESHOLD, {16'd0, THRESHOLD_RESET});
    if (irq !== 1'b0)
      bench_error("irq high after a run across hresetn");
    done_forbidden = 0;
    busy_required = 0;
    $display("hresetn in layer %0d of %0d: every layer ran, DONE and RESULT untouched", index, run_layer_count[0]);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    bit seen;

    core_reset_cycles = minimum_core_reset_cycles();
    $display("minimum core reset: %0d clk cycles", core_reset_cycles);

    // core reset alone in each phase
    core_reset_during("keys", core_reset_cycles);
    core_reset_during("similarity", core_reset_cycles);
    core_reset_during("merge", core_reset_cycles);
    run_case("small");

    // START in the first cycles after a core reset
    load_case("stall");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    write_config(run_tokens[0], run_merge[0], run_beats[0], run_layers[0]);
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        watch_core_reset(seen, 0);
        if (!seen)
          bench_error("CORE_RESET never read as set");
        start_run(0, START_RETRY);
      end
    join
    if (start_time <= core_release_time)
      bench_error("START accepted before rst_n was released");
    process_layers(0);
    end_run(0, 0);
    start_run(1, START_PLAIN);
    process_layers(1);
    end_run(1, 0);

    // fabric reset alone during a run, first access in the first cycle after it
    load_case("stall");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h3);
    start_run(0, START_PLAIN);
    while (!u_keys.done())
      @(posedge clk);
    fabric_reset_pulse(2);
    list = {};
    list.push_back(u_ahb.transfer(0, REG_STATUS, 0));
    list.push_back(u_ahb.transfer(0, REG_TOKENS, 0));
    list.push_back(u_ahb.transfer(0, REG_MERGE, 0));
    list.push_back(u_ahb.transfer(0, REG_BEATS, 0));
    list.push_back(u_ahb.transfer(0, REG_LAYERS, 0));
    list.push_back(u_ahb.transfer(0, REG_IRQ_ENABLE, 0));
    list.push_back(u_ahb.transfer(0, REG_RESULT, 0));
    list.push_back(u_ahb.transfer(1, REG_CTRL, 32'h3));
    list.push_back(u_ahb.transfer(1, REG_TOKENS, 32'h8));
    u_ahb.run(list, results);
    if (results[0].error || results[0].rdata != 32'h1)
      bench_error($sformatf("STATUS 0x%08h in the first cycle after hresetn during a run, expected BUSY alone", results[0].rdata));
    if (results[1].rdata != 256 || results[2].rdata != 64 || results[3].rdata != 24 || results[4].rdata != 1 ||
        results[5].rdata != 0 || results[6].rdata != 0)
      bench_error($sformatf("registers after hresetn: TOKENS %0d MERGE %0d BEATS %0d LAYERS %0d IRQ_ENABLE %0d RESULT 0x%08h",
                            results[1].rdata, results[2].rdata, results[3].rdata, results[4].rdata,
                            results[5].rdata, results[6].rdata));
    if (!results[7].error || !results[8].error)
      bench_error("START or TOKENS write accepted while BUSY after hresetn");
    process_layers(0);
    wait_status(32'h1, 32'h0, 200, "BUSY to clear after the run that hresetn left", status);
    if (status != 32'h0)
      bench_error($sformatf("STATUS 0x%08h after a run across hresetn, expected 0", status));
    u_ahb.read_expect(REG_RESULT, 32'h0);
    if (irq !== 1'b0)
      bench_error("irq high after a run across hresetn");

    // fabric reset alone in the first and in a later layer of a run of three,
    // then a START that must run and report as usual
    fabric_reset_in_layer("small", 0, 0);
    fabric_reset_in_layer("small", 1, 1);
    run_case("small");

    // both resets together in the merge
    load_case("bf16");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h3);
    start_run(0, START_PLAIN);
    while (u_act.reads < 8)
      @(posedge clk);
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        repeat (2) @(posedge clk);
        fabric_reset_pulse(2);
      end
    join
    wait_core_ready();
    read_status(status);
    if (status != 32'h0)
      bench_error($sformatf("STATUS 0x%08h after both resets, expected 0", status));
    check_register_values(256, 64, 24, 1);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0);
    u_ahb.read_expect(REG_RESULT, 32'h0);
    if (irq !== 1'b0)
      bench_error("irq high after both resets");

    // fabric reset while the core is in reset, access in the first cycle after it
    fork
      core_reset_pulse(3 * core_reset_cycles);
      begin
        repeat (core_reset_cycles) @(posedge clk);
        fabric_reset_pulse(2);
        list = {};
        list.push_back(u_ahb.transfer(1, REG_TOKENS, 32'd37));
        list.push_back(u_ahb.transfer(0, REG_TOKENS, 0));
        list.push_back(u_ahb.transfer(0, REG_STATUS, 0));
        list.push_back(u_ahb.transfer(1, REG_CTRL, 32'h3));
        u_ahb.run(list, results);
        if (results[0].error || results[1].rdata != 37)
          bench_error("TOKENS write in the first cycle after hresetn lost while the core is in reset");
        if (results[2].rdata != 32'h2)
          bench_error($sformatf("STATUS 0x%08h with the core in reset after hresetn, expected CORE_RESET alone", results[2].rdata));
        if (!results[3].error)
          bench_error("START accepted with CORE_RESET set");
      end
    join
    wait_core_ready();
    run_case("bf16");

    // both resets met by a run in its key phase, in each order
    test_reset_orders();

    // a START that hresetn meets, and a core reset when idle after runs through hresetn
    test_reset_flags();

    reset_in_test_mode();
  endtask

  // A run waits in its first key phase: START, NEW_SEQ with 24 tokens, four merges, two beats and
  // two layers, and the key stream stops after the first token's eight beats.
  task automatic start_waiting_run();
    logic [31:0] status;
    write_config(24, 4, 2, 2);
    u_ahb.write(REG_CTRL, 32'h3);
    u_keys.load(case_file("keys", 0), 1);
    u_keys.start();
    arm_watchdog(2000.0, "the first token's key beats");
    while (u_keys.accepted < 8)
      @(posedge clk);
    repeat (20) @(posedge clk);
    read_status(status);
    if (status != 32'h1)
      bench_error($sformatf("STATUS 0x%08h with a run waiting for keys, expected BUSY alone", status));
  endtask

  // rst_n low away from clk edges for the given clk cycles
  task automatic core_reset_low(int cycles);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;
  endtask

  // both resets met by a run in its first key phase, in each order and together: with hresetn
  // alone first, the core reset that follows ends the run with ABORTED; with hresetn low while
  // the core reset is seen, or with both low together, STATUS ends at 0 as after power-up
  task automatic reset_order_during_run(string order);
    logic [31:0] status;
    logic [31:0] expected;
    int length;
    length = minimum_core_reset_cycles();
    load_case("small");
    start_waiting_run();
    expected = 32'h0;
    case (order)
      "fabric_first": begin
        fabric_reset_pulse(2);
        repeat (4) @(posedge hclk);
        read_status(status);
        if (status != 32'h1)
          bench_error($sformatf("STATUS 0x%08h after hresetn alone during a run, expected BUSY alone", status));
        u_ahb.write(REG_IRQ_ENABLE, 32'h2);
        core_reset_low(length);
        expected[STATUS_ABORTED] = 1;
      end
      "core_first": begin
        fork
          core_reset_low(3 * length);
          begin
            wait_status(32'h2, 32'h2, 100, "CORE_RESET to be set", status);
            fabric_reset_pulse(2);
            u_ahb.write(REG_IRQ_ENABLE, 32'h2);
          end
        join
      end
      "together": begin
        @(posedge hclk);
        #(0.3 * hclk_period_ns);
        rst_n = 0;
        hresetn = 0;
        repeat (length) @(posedge clk);
        repeat (8) @(posedge hclk);
        #(0.3 * hclk_period_ns);
        rst_n = 1;
        hresetn = 1;
        @(posedge hclk);
        u_ahb.write(REG_IRQ_ENABLE, 32'h2);
      end
      default: bench_fatal({"unknown reset order ", order});
    endcase
    u_keys.stop();
    wait_core_ready();
    read_status(status);
    if (status != expected)
      bench_error($sformatf("STATUS 0x%08h after the resets (%s) during a run, expected 0x%08h", status, order, expected));
    @(posedge hclk);
    if (irq !== expected[STATUS_ABORTED])
      bench_error($sformatf("irq %b after the resets (%s) with IRQ_ENABLE[1] set, expected %b", irq, order, expected[STATUS_ABORTED]));
    u_ahb.write(REG_STATUS, 32'h1c);
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
    present_keys(0);
    check_idle(60, {"after the resets (", order, ")"});
    u_keys.stop();
    $display("resets in order %s during a run: STATUS 0x%08h", order, status);
  endtask

  task automatic test_reset_orders();
    reset_order_during_run("fabric_first");
    reset_order_during_run("core_first");
    reset_order_during_run("together");
    reset_order_during_run("fabric_first");
    run_case("small");
  endtask

  // returns after the rising hclk edge that lies within 1/64 of a clk cycle of the given phase,
  // counted as a fraction of the clk cycle from the last rising clk edge
  task automatic hclk_edge_at_phase(real phase);
    real place;
    real distance;
    for (int edges = 0; edges < 4000; edges++) begin
      @(posedge hclk);
      place = ($realtime - clk_rise_ns) / period_ns;
      distance = place - phase;
      if (distance < 0.0)
        distance = -distance;
      if (distance > 0.5)
        distance = 1.0 - distance;
      if (distance < 1.0 / 64.0)
        return;
    end
    bench_fatal($sformatf("no hclk edge within 1/64 of clk phase %.3f", phase));
  endtask

  // START met by hresetn in its response: CTRL = 3 has its address phase sampled at edge 0, the
  // START is taken at edge 1, and hresetn is first sampled low at edge 2, which completes the
  // OKAY. The run waits for keys that never come, and a core reset must end it with ABORTED.
  task automatic start_met_by_fabric_reset(real phase);
    logic [31:0] status;
    string what;
    what = $sformatf("START met by hresetn at clk phase %.3f", phase);
    load_case("small");
    u_keys.stop();
    write_config(16, 4, 1, 2);
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
    hclk_edge_at_phase(phase);
    fork
      u_ahb.write(REG_CTRL, 32'h3);
      begin
        repeat (2) @(posedge hclk);
        hresetn <= #(DRIVE_DELAY) 0;
        repeat (2) @(posedge hclk);
        hresetn <= #(DRIVE_DELAY) 1;
      end
    join
    wait_status(32'h1, 32'h1, 8, {"BUSY after a ", what}, status);
    u_ahb.write(REG_IRQ_ENABLE, 32'h2);
    core_reset_low(minimum_core_reset_cycles());
    wait_core_ready();
    read_status(status);
    if (status != 32'h8)
      bench_error($sformatf("STATUS 0x%08h after a core reset ended the %s, expected 0x00000008", status, what));
    @(posedge hclk);
    if (irq !== 1'b1)
      bench_error($sformatf("irq %b after a core reset ended the %s with IRQ_ENABLE[1] set, expected 1", irq, what));
    u_ahb.write(REG_STATUS, 32'h1c);
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
    present_keys(0);
    check_idle(60, {"after the ", what});
    u_keys.stop();
  endtask

  // A run goes on through hresetn, once or twice, and ends by itself. A core reset of the idle
  // core that follows must set nothing.
  task automatic idle_core_reset_after_fabric_reset(real phase, int fabric_resets);
    logic [31:0] status;
    string what;
    what = $sformatf("core reset when idle after a run through hresetn %0d times, START at clk phase %.3f",
                     fabric_resets, phase);
    load_case("small");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    hclk_edge_at_phase(phase);
    start_run(0, START_PLAIN);
    busy_seen_layer = -1;
    fork
      process_layers(0);
      begin
        for (int count = 0; count < fabric_resets; count++) begin
          repeat (200) @(posedge clk);
          fabric_reset_pulse(2);
        end
        busy_required = 1;
        done_forbidden = 1;
      end
    join
    if (busy_seen_layer != final_layer)
      bench_error({"BUSY not read in the last layer before the ", what});
    wait_status(32'h1, 32'h0, 200, "BUSY to clear after the run that hresetn crossed", status);
    if (status != 32'h0)
      bench_error($sformatf("STATUS 0x%08h after a run that hresetn crossed %0d times, expected 0", status, fabric_resets));
    done_forbidden = 0;
    busy_required = 0;
    u_ahb.write(REG_IRQ_ENABLE, 32'h2);
    core_reset_low(minimum_core_reset_cycles());
    wait_core_ready();
    read_status(status);
    if (status != 32'h0)
      bench_error($sformatf("STATUS 0x%08h after the %s, expected 0", status, what));
    @(posedge hclk);
    if (irq !== 1'b0)
      bench_error({"irq high after the ", what});
    u_ahb.write(REG_STATUS, 32'h1c);
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // the abort flags against a START that hresetn meets and a core reset of an idle core
  task automatic test_reset_flags();
    for (int step = 0; step < 8; step++)
      start_met_by_fabric_reset((real'(step) + 0.5) / 8.0);
    for (int step = 0; step < 4; step++)
      idle_core_reset_after_fabric_reset((real'(step) + 0.5) / 4.0, 1 + step % 2);
    run_case("small");
  endtask

  // reset sweeps across the start and done handshakes
  task automatic test_handshakes();
    logic [31:0] status;
    logic [31:0] expected;
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    bit busy;
    bit done_set;

    core_reset_cycles = minimum_core_reset_cycles();

    // core reset at each clk cycle after an accepted START
    load_case("stall");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    for (int offset = 0; offset < 24; offset++) begin
      arm_watchdog(20000.0, $sformatf("core reset %0d cycles after START", offset));
      start_run(0, START_PLAIN, 0);
      repeat (offset) @(posedge clk);
      core_reset_pulse(core_reset_cycles);
      wait_core_ready();
      read_status(status);
      if (status != 32'h8)
        bench_error($sformatf("STATUS 0x%08h after a core reset %0d cycles after START, expected ABORTED alone", status, offset));
      u_ahb.write(REG_STATUS, 32'h1C);
      present_keys(0);
      check_idle(40, $sformatf("core reset %0d cycles after START", offset));
    end
    u_keys.stop();
    run_case("stall");

    // fabric reset at each hclk cycle after an accepted START
    load_case("n2");
    for (int offset = 0; offset < 6; offset++) begin
      arm_watchdog(20000.0, $sformatf("hresetn %0d cycles after START", offset));
      u_act.clear();
      u_act.load(case_file("act_init", 0));
      start_run(0, START_PLAIN, 0);
      repeat (offset) @(posedge hclk);
      fabric_reset_now(2);
      u_ahb.read(REG_STATUS, status);
      busy = status[STATUS_BUSY];
      $display("hresetn acting %0d hclk cycles after START: BUSY %0d", offset + 1, busy);
      if (!busy && offset >= 2)
        bench_error($sformatf("START accepted %0d hclk cycles before hresetn acted did not run", offset + 1));
      if (busy) begin
        process_layers(0);
      end
      else begin
        check_idle(200, $sformatf("hresetn %0d cycles after START, BUSY clear", offset));
        u_keys.stop();
        abandon_layer();
      end
      wait_status(32'h1, 32'h0, 200, "BUSY to clear", status);
      if (status != 32'h0)
        bench_error($sformatf("STATUS 0x%08h after hresetn %0d cycles after START, expected 0", status, offset));
      u_ahb.read_expect(REG_RESULT, 32'h0);
    end

    // core reset at each clk cycle after the last gather entry
    for (int offset = 0; offset < 16; offset++) begin
      arm_watchdog(20000.0, $sformatf("core reset %0d cycles after gather_last", offset));
      fabric_reset_pulse(2);
      u_act.clear();
      u_act.load(case_file("act_init", 0));
      start_run(0, START_PLAIN);
      process_layers(0);
      repeat (offset) @(posedge clk);
      core_reset_pulse(core_reset_cycles);
      wait_core_ready();
      read_status(status);
      done_set = status[STATUS_DONE];
      expected = done_set ? 32'h4 : 32'h8;
      if (status != expected)
        bench_error($sformatf("STATUS 0x%08h after a core reset %0d cycles after gather_last, expected DONE or ABORTED alone", status, offset));
      u_ahb.read_expect(REG_RESULT, done_set ? expected_result(0) : 32'h0);
      u_ahb.write(REG_STATUS, 32'h1C);
      present_keys(0);
      check_idle(40, $sformatf("core reset %0d cycles after gather_last", offset));
      u_keys.stop();
    end

    // fabric reset at each hclk cycle after the last gather entry
    for (int offset = 0; offset < 6; offset++) begin
      arm_watchdog(20000.0, $sformatf("hresetn %0d cycles after gather_last", offset));
      u_act.clear();
      u_act.load(case_file("act_init", 0));
      start_run(0, START_PLAIN);
      process_layers(0);
      repeat (offset) @(posedge hclk);
      fabric_reset_pulse(2);
      wait_status(32'h1, 32'h0, 200, "BUSY to clear", status);
      if (status != 32'h0)
        bench_error($sformatf("STATUS 0x%08h after hresetn %0d cycles after gather_last, expected 0", status, offset));
      u_ahb.read_expect(REG_RESULT, 32'h0);
      present_keys(0);
      check_idle(40, $sformatf("hresetn %0d cycles after gather_last", offset));
      u_keys.stop();
    end

    run_case("n2");
  endtask

  task automatic test_regs();
    logic [31:0] threshold_values [8] = '{32'h0000_0000, 32'h0000_7FFF, 32'h0000_FFFF, 32'h0000_0001,
                                          32'hFFFF_2000, 32'h0000_A5A5, 32'h0000_5A5A, 32'h0000_8000};
    logic [31:0] cap;
    logic [31:0] status;
    ahb_transfer_t list[$];
    ahb_transfer_t item;
    ahb_result_t results[$];
    bit seen;

    // reset values
    @(posedge hclk);
    u_ahb.read(REG_CAP, cap);
    if (cap[31:4] != {6'd0, 1'b1, 1'b1, 3'd0, 9'd256, 8'd64})
      bench_error($sformatf("CAP 0x%08h", cap));
    u_ahb.read_expect(REG_CTRL, 32'h0);
    u_ahb.read_expect(REG_STATUS, 32'h0);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0);
    u_ahb.read_expect(REG_TOKENS, 32'd256);
    u_ahb.read_expect(REG_MERGE, 32'd64);
    u_ahb.read_expect(REG_BEATS, 32'd24);
    u_ahb.read_expect(REG_LAYERS, 32'd1);
    u_ahb.read_expect(REG_RESULT, 32'h0);
    u_ahb.read_expect(REG_THRESHOLD, {16'd0, THRESHOLD_RESET});

    // legal values
    for (int value = 2; value <= 256; value = value * 2 + 1) begin
      u_ahb.write(REG_TOKENS, value);
      u_ahb.read_expect(REG_TOKENS, value);
    end
    u_ahb.write(REG_TOKENS, 256);
    u_ahb.read_expect(REG_TOKENS, 256);
    for (int value = 0; value <= 64; value = value * 2 + 1) begin
      u_ahb.write(REG_MERGE, value);
      u_ahb.read_expect(REG_MERGE, value);
    end
    u_ahb.write(REG_MERGE, 64);
    u_ahb.read_expect(REG_MERGE, 64);
    for (int value = 1; value <= 24; value = value * 2 + 1) begin
      u_ahb.write(REG_BEATS, value);
      u_ahb.read_expect(REG_BEATS, value);
    end
    u_ahb.write(REG_BEATS, 24);
    u_ahb.read_expect(REG_BEATS, 24);
    for (int value = 1; value <= 255; value = value * 2 + 1) begin
      u_ahb.write(REG_LAYERS, value);
      u_ahb.read_expect(REG_LAYERS, value);
    end
    for (int value = 0; value < 8; value++) begin
      u_ahb.write(REG_IRQ_ENABLE, value);
      u_ahb.read_expect(REG_IRQ_ENABLE, value);
    end
    u_ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h7);

    // every value of THRESHOLD is legal, and bits above T are not stored
    foreach (threshold_values[index]) begin
      u_ahb.write(REG_THRESHOLD, threshold_values[index]);
      u_ahb.read_expect(REG_THRESHOLD, {16'd0, threshold_values[index][15:0]});
    end

    // out of range values keep the register
    u_ahb.write(REG_TOKENS, 100);
    u_ahb.write(REG_MERGE, 10);
    u_ahb.write(REG_BEATS, 5);
    u_ahb.write(REG_LAYERS, 7);
    u_ahb.write(REG_IRQ_ENABLE, 0);
    u_ahb.write(REG_TOKENS, 0, 1);
    u_ahb.write(REG_TOKENS, 1, 1);
    u_ahb.write(REG_TOKENS, 257, 1);
    u_ahb.write(REG_TOKENS, 511, 1);
    u_ahb.write(REG_MERGE, 65, 1);
    u_ahb.write(REG_MERGE, 127, 1);
    u_ahb.write(REG_BEATS, 0, 1);
    u_ahb.write(REG_BEATS, 25, 1);
    u_ahb.write(REG_BEATS, 31, 1);
    u_ahb.write(REG_LAYERS, 0, 1);
    check_register_values(100, 10, 5, 7);

    // unmapped offsets and read-only registers
    for (int offset = 'h28; offset < 'h1000; offset = offset * 2 + 4) begin
      u_ahb.write(12'(offset), 32'hFFFF_FFFF, 1);
      u_ahb.read(12'(offset), status, 1);
    end
    u_ahb.write(12'hFFC, 32'h0, 1);
    u_ahb.read(12'hFFC, status, 1);
    u_ahb.write(REG_CAP, 32'h0, 1);
    u_ahb.write(REG_RESULT, 32'hFFFF_FFFF, 1);
    u_ahb.read_expect(REG_CAP, cap);
    u_ahb.read_expect(REG_RESULT, 32'h0);

    // sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      item = u_ahb.transfer(1, REG_TOKENS, 32'd3);
      item.size = 3'(size);
      list = {item};
      item.write = 0;
      list.push_back(item);
      u_ahb.run(list, results);
      if (!results[0].error || !results[1].error)
        bench_error($sformatf("hsize %0d transfer to TOKENS not refused", size));
    end
    for (int low = 1; low < 4; low++) begin
      item = u_ahb.transfer(1, REG_TOKENS | 12'(low), 32'd3);
      list = {item};
      item.write = 0;
      list.push_back(item);
      u_ahb.run(list, results);
      if (!results[0].error || !results[1].error)
        bench_error($sformatf("unaligned transfer to 0x%03h not refused", REG_TOKENS | 12'(low)));
    end
    u_ahb.read_expect(REG_TOKENS, 100);

    // IDLE and BUSY transfers, another slave with wait states, hsel low
    list = {};
    item = u_ahb.transfer(1, REG_TOKENS, 32'd9);
    item.trans = HTRANS_IDLE;
    list.push_back(item);
    item.trans = HTRANS_BUSY;
    list.push_back(item);
    item = u_ahb.transfer(1, REG_MERGE, 32'd11);
    item.select = 0;
    item.waits = 3;
    list.push_back(item);
    list.push_back(u_ahb.transfer(1, REG_BEATS, 32'd6));
    item.waits = 0;
    list.push_back(item);
    list.push_back(u_ahb.transfer(0, REG_BEATS, 0));
    u_ahb.run(list, results);
    if (results[0].error || results[1].error || results[3].error || results[5].rdata != 6)
      bench_error("IDLE, BUSY or a write behind another slave's wait states went wrong");
    check_register_values(100, 10, 6, 7);

    // CTRL and STATUS writes with no effect
    u_ahb.write(REG_CTRL, 32'h2);
    u_ahb.write(REG_CTRL, 32'hFFFF_FFFC);
    u_ahb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_STATUS, 32'h0);
    u_ahb.read_expect(REG_CTRL, 32'h0);
    repeat (40) @(posedge clk);
    if (u_act.reads != 0 || key_ready)
      bench_error("CTRL write without START started something");

    // configuration written right after START
    run_case_runs("small", 0, -1, START_WITH_CONFIG);

    // irq follows DONE and IRQ_ENABLE as a level
    run_case_runs("n2", 0, 0);
    @(posedge hclk);
    u_ahb.write(REG_STATUS, 32'h0);
    run_case_runs("n2", 0, 0);
    load_case("n2");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    start_run(0, START_PLAIN);
    process_layers(0);
    wait_status(32'h1, 32'h0, 200, "BUSY to clear", status);
    @(posedge hclk);
    if (irq !== 1'b0)
      bench_error("irq high with IRQ_ENABLE clear");
    u_ahb.write(REG_IRQ_ENABLE, 32'h2);
    @(posedge hclk);
    if (irq !== 1'b0)
      bench_error("irq high with DONE set and only IRQ_ENABLE[1]");
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    @(posedge hclk);
    @(posedge hclk);
    if (irq !== 1'b1)
      bench_error("irq low with DONE set and IRQ_ENABLE[0] set");
    u_ahb.write(REG_STATUS, 32'h18);
    @(posedge hclk);
    @(posedge hclk);
    if (irq !== 1'b1)
      bench_error("irq fell when ABORTED and KEY_ERROR were cleared");
    u_ahb.write(REG_STATUS, 32'h4);
    @(posedge hclk);
    @(posedge hclk);
    if (irq !== 1'b0)
      bench_error("irq high after DONE was cleared");
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);

    // key_last rule
    key_early_last = 5;
    run_case_runs("n2", 0, 0);
    key_early_last = -1;
    key_missing_last = 1;
    run_case_runs("n2", 0, 0);
    key_missing_last = 0;

    // START refused while the core is in reset
    core_reset_cycles = minimum_core_reset_cycles();
    fork
      core_reset_pulse(core_reset_cycles);
      watch_core_reset(seen);
    join
    if (!seen)
      bench_error("CORE_RESET never read as set");
    wait_core_ready();
    u_ahb.read_expect(REG_STATUS, 32'h0);
    check_register_values(run_tokens[0], run_merge[0], run_beats[0], run_layers[0]);
    run_case("sequence");
  endtask

  task automatic test_threshold();
    int writes;
    bit seen;

    // T at and one above every score of one key set, the last edge below T, T above every score,
    // m changing from layer to layer and a second run with another T
    @(posedge hclk);
    u_ahb.read_expect(REG_THRESHOLD, {16'd0, THRESHOLD_RESET});
    run_case("sweep");
    run_case("last_edge");
    run_case("above");
    run_case("layers");

    // a THRESHOLD write right after START is refused and the run keeps the T of its START
    run_case_runs("layers", 0, 0, START_WITH_CONFIG);

    // a core reset keeps THRESHOLD, and the next START takes it without a new write
    core_reset_cycles = minimum_core_reset_cycles();
    fork
      core_reset_pulse(core_reset_cycles);
      watch_core_reset(seen);
    join
    if (!seen)
      bench_error("CORE_RESET never read as set");
    wait_core_ready();
    u_ahb.read_expect(REG_THRESHOLD, {16'd0, threshold_register});
    writes = threshold_writes;
    run_case("last_edge");
    if (threshold_writes != writes)
      bench_error("THRESHOLD written again after the core reset");

    // hresetn in the merge of the second layer: THRESHOLD returns to its reset value while
    // every later layer of the run keeps the T of its START
    fabric_reset_in_layer("layers", 1, 1);

    set_backpressure(1);
    run_case("layers");
    set_backpressure(0);

    // back to the reset value
    run_case("stall");
  endtask

  // E = 0, 1, 64 and 65 at N = 256
  task automatic test_eligible();
    run_case("eligible");
  endtask

  // one run with STATUS read in every hclk cycle until DONE
  task automatic run_with_status_stream(int run, bit key_break);
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    logic [31:0] status;
    logic [31:0] expected;
    bit irq_due;

    // the list outlasts every run here and is cut a few cycles after DONE has been read
    for (int index = 0; index < 20000; index++)
      list.push_back(u_ahb.transfer(0, REG_STATUS, 0));
    start_run(run, START_PLAIN, 0);
    stream_key_break = key_break;
    stream_first_read = -1;
    stream_done_read = -1;
    stream_irq_high = -1;
    stream_missed = 0;
    stream_watch = 1;
    fork
      begin
        @(posedge hclk);
        u_ahb.run(list, results);
      end
      begin
        check_layers(run);
        arm_watchdog(2000.0, "DONE after the last layer of the run");
        while (stream_done_read < 0)
          @(posedge hclk);
        repeat (4) @(posedge hclk);
        u_ahb.cut_list = 1;
      end
    join
    u_ahb.cut_list = 0;
    stream_watch = 0;

    irq_due = irq_enable_seen[0] || (key_break && irq_enable_seen[2]);
    if (stream_missed != 0)
      bench_error($sformatf("%0d hclk edges without a STATUS read between START and DONE", stream_missed));
    if (irq_due && stream_irq_high != stream_done_read)
      bench_error($sformatf("irq first high at hclk edge %0d, DONE first read at edge %0d, IRQ_ENABLE 0x%0h",
                            stream_irq_high, stream_done_read, irq_enable_seen));
    if (!irq_due && stream_irq_high >= 0)
      bench_error($sformatf("irq high at hclk edge %0d in a run %s a key break, IRQ_ENABLE 0x%0h", stream_irq_high,
                            key_break ? "with" : "without", irq_enable_seen));
    $display("%s run %0d of %0d layers, key break %0d, IRQ_ENABLE 0x%0h: %0d STATUS reads, DONE first read at hclk edge %0d, irq first high at %0d",
             case_name, run, run_layer_count[run], key_break, irq_enable_seen, results.size(), stream_done_read, stream_irq_high);

    @(posedge hclk);
    wait_status(32'h1, 32'h0, 200, "BUSY to clear at the end of the run", status);
    expected = 32'h0;
    expected[STATUS_DONE] = 1;
    expected[STATUS_KEY_ERROR] = key_break;
    if (status != expected)
      bench_error($sformatf("%s run %0d: STATUS 0x%08h at the end, expected 0x%08h", case_name, run, status, expected));
    u_ahb.read_expect(REG_RESULT, expected_result(run));
  endtask

  task automatic check_irq(bit expected, string what);
    @(posedge hclk);
    if (irq !== expected)
      bench_error($sformatf("irq %0d %s, expected %0d", irq, what, expected));
  endtask

  task automatic test_key_irq();
    logic [31:0] cap;
    logic [31:0] status;
    ahb_transfer_t list[$];
    ahb_result_t results[$];
    bit seen;

    // CAP and IRQ_ENABLE bits
    @(posedge hclk);
    u_ahb.read(REG_CAP, cap);
    if (!cap[CAP_KEY_ERROR_IRQ] || !cap[CAP_THRESHOLD])
      bench_error($sformatf("CAP 0x%08h without bits 24 and 25", cap));
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0);
    u_ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h7);
    u_ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0);

    // key break in the first of twelve layers
    load_case("key_error");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    u_ahb.write(REG_IRQ_ENABLE, 32'h4);
    key_early_last = 5;
    run_with_status_stream(0, 1);
    key_early_last = -1;
    u_ahb.write(REG_STATUS, 32'h4);
    u_ahb.read_expect(REG_STATUS, 32'h10);
    check_irq(1, "with KEY_ERROR and IRQ_ENABLE[2] after DONE was cleared");
    u_ahb.write(REG_STATUS, 32'h10);
    u_ahb.read_expect(REG_STATUS, 32'h0);
    check_irq(0, "after KEY_ERROR was cleared");

    // key break in the last layer, every enable
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    u_ahb.write(REG_IRQ_ENABLE, 32'h7);
    key_missing_last = 1;
    key_break_index = run_layer_count[0] - 1;
    run_with_status_stream(0, 1);
    key_missing_last = 0;
    key_break_index = 0;
    u_ahb.write(REG_STATUS, 32'h10);
    u_ahb.read_expect(REG_STATUS, 32'h4);
    check_irq(1, "with DONE and IRQ_ENABLE[0] after KEY_ERROR was cleared");
    u_ahb.write(REG_STATUS, 32'h4);
    u_ahb.read_expect(REG_STATUS, 32'h0);
    check_irq(0, "after DONE and KEY_ERROR were cleared");

    // run without a key break
    load_case("n2");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    u_ahb.write(REG_IRQ_ENABLE, 32'h4);
    run_with_status_stream(0, 0);
    check_irq(0, "with DONE alone and IRQ_ENABLE[2]");
    u_ahb.write(REG_STATUS, 32'h4);

    // key-error interrupt disabled
    load_case("small");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    u_ahb.write(REG_IRQ_ENABLE, 32'h3);
    key_early_last = 0;
    run_with_status_stream(0, 1);
    key_early_last = -1;
    u_ahb.write(REG_STATUS, 32'h4);
    u_ahb.read_expect(REG_STATUS, 32'h10);
    check_irq(0, "with KEY_ERROR set and IRQ_ENABLE[2] clear");

    // enable after the flag, then hresetn
    u_ahb.write(REG_IRQ_ENABLE, 32'h4);
    u_ahb.read_expect(REG_STATUS, 32'h10);
    check_irq(1, "after IRQ_ENABLE[2] was set with KEY_ERROR set");
    fabric_reset_pulse(2);
    list = {};
    list.push_back(u_ahb.transfer(0, REG_IRQ_ENABLE, 0));
    list.push_back(u_ahb.transfer(0, REG_STATUS, 0));
    u_ahb.run(list, results);
    if (results[0].error || results[0].rdata != 32'h0)
      bench_error($sformatf("IRQ_ENABLE 0x%08h in the first transfer after hresetn, expected 0", results[0].rdata));
    if (results[1].error || results[1].rdata != 32'h0)
      bench_error($sformatf("STATUS 0x%08h in the second transfer after hresetn, expected 0", results[1].rdata));
    check_irq(0, "after hresetn with KEY_ERROR and IRQ_ENABLE[2] set before it");

    // core reset in a run with a key break
    // KEY_ERROR is reported only at the end of a run, so the aborted run must leave it clear.
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h4);
    key_early_last = 3;
    start_run(0, START_PLAIN);
    key_early_last = -1;
    arm_watchdog(layer_budget_ns(0), "core reset in a run with a key break");
    while (!u_keys.done())
      @(posedge clk);
    repeat (20) @(posedge clk);
    core_reset_cycles = minimum_core_reset_cycles();
    fork
      core_reset_pulse(core_reset_cycles);
      watch_core_reset(seen);
    join
    if (!seen)
      bench_error("CORE_RESET never read as set");
    wait_core_ready();
    u_ahb.read_expect(REG_STATUS, 32'h8);
    check_irq(0, "with ABORTED and IRQ_ENABLE[2] alone");
    u_ahb.write(REG_IRQ_ENABLE, 32'h6);
    u_ahb.read_expect(REG_STATUS, 32'h8);
    check_irq(1, "with ABORTED and IRQ_ENABLE[1]");
    u_ahb.write(REG_STATUS, 32'h8);
    u_ahb.read_expect(REG_STATUS, 32'h0);
    check_irq(0, "after ABORTED was cleared");

    // hresetn in a run with a key break
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    @(posedge hclk);
    u_ahb.write(REG_IRQ_ENABLE, 32'h4);
    key_early_last = 5;
    start_run(0, START_PLAIN);
    key_early_last = -1;
    fork
      check_layers(0);
      begin
        while (active_layer != run_first_layer[0] + 1 || !u_keys.done())
          @(posedge clk);
        fabric_reset_pulse(2);
        done_forbidden = 1;
        list = {};
        list.push_back(u_ahb.transfer(0, REG_IRQ_ENABLE, 0));
        list.push_back(u_ahb.transfer(0, REG_STATUS, 0));
        list.push_back(u_ahb.transfer(1, REG_IRQ_ENABLE, 32'h4));
        list.push_back(u_ahb.transfer(0, REG_IRQ_ENABLE, 0));
        u_ahb.run(list, results);
        if (results[0].error || results[0].rdata != 32'h0)
          bench_error($sformatf("IRQ_ENABLE 0x%08h in the first transfer after hresetn in a run, expected 0", results[0].rdata));
        if (results[1].rdata != 32'h1)
          bench_error($sformatf("STATUS 0x%08h after hresetn in a run, expected BUSY alone", results[1].rdata));
        if (results[2].error || results[3].rdata != 32'h4)
          bench_error($sformatf("IRQ_ENABLE write while BUSY: %s, read back 0x%08h", results[2].error ? "ERROR" : "OKAY",
                                results[3].rdata));
      end
    join
    wait_status(32'h1, 32'h0, 200, "BUSY to clear after the run that hresetn crossed", status);
    if (status != 32'h0)
      bench_error($sformatf("STATUS 0x%08h after a run with a key break across hresetn, expected 0", status));
    u_ahb.read_expect(REG_RESULT, 32'h0);
    check_irq(0, "after a run with a key break across hresetn");
    done_forbidden = 0;
    u_ahb.write(REG_IRQ_ENABLE, 32'h0);

    // full case afterwards
    run_case("n2");
  endtask

  // one run of case small in test mode, from a core reset, with its outputs hashed and not judged
  int unsigned trace_signature [2];
  string trace_counts [2];

  task automatic test_mode_trace(int variant);
    logic [31:0] status;
    logic [31:0] result;
    bit seen;
    fork
      core_reset_pulse(core_reset_cycles);
      watch_core_reset(seen);
    join
    wait_core_ready();
    u_ahb.write(REG_STATUS, 32'h1C);
    load_case("small");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    u_act.trace_start();
    u_gather.trace_start();
    final_layer = run_layer_count[0] - 1;
    result_expected = expected_result(0);
    run_key_break = 0;
    layer_tracing = 1;
    write_config(run_tokens[0], run_merge[0], run_beats[0], run_layers[0]);
    for (int layer = 0; layer < run_layer_count[0]; layer++) begin
      active_layer = layer;
      u_gather.trace_layer();
      u_keys.load(case_file("keys", layer), layer_tokens[layer]);
      if (variant == 1)
        u_keys.reverse_tokens();
      u_keys.start();
      if (layer == 0) begin
        @(posedge hclk);
        u_ahb.write(REG_CTRL, {30'd0, run_new_seq[0], 1'b1});
      end
      arm_watchdog(layer_budget_ns(layer), $sformatf("test mode, layer %0d of case small", layer));
      while (!u_gather.layer_done)
        @(posedge clk);
      if (u_keys.accepted != 8 * layer_tokens[layer])
        bench_error($sformatf("test mode: %0d key beats accepted in layer %0d, expected %0d", u_keys.accepted, layer,
                              8 * layer_tokens[layer]));
    end
    layer_tracing = 0;
    arm_watchdog(2000.0, "end of a run in test mode");
    wait_status(32'h1, 32'h0, 200, "BUSY to clear after a run in test mode", status);
    u_ahb.read(REG_RESULT, result);
    u_ahb.write(REG_STATUS, 32'h1C);
    u_act.tracing = 0;
    u_gather.tracing = 0;
    trace_signature[variant] = trace_mix(trace_mix(trace_mix(u_act.trace_hash, u_gather.trace_hash), status), result);
    trace_counts[variant] = $sformatf("%0d reads, %0d writes, %0d gather entries, STATUS 0x%08h, RESULT 0x%08h",
                                      u_act.trace_reads, u_act.trace_writes, u_gather.trace_entries, status, result);
    if (variant == 1)
      $display("test mode: case small with the keys reversed: %s, outputs hashed to %08h", trace_counts[variant], trace_signature[variant]);
    else
      $display("test mode: case small with the keys as they are: %s, outputs hashed to %08h", trace_counts[variant], trace_signature[variant]);
    if (u_act.trace_reads == 0 || u_gather.trace_entries == 0)
      bench_error("test mode: a run of case small made no merge read or no gather entry, so the comparison shows nothing");
  endtask

  // test mode with scan_en low: rst_n reaches the core without the synchronizer
  task automatic reset_in_test_mode();
    logic [31:0] status;
    bit seen;
    int waited;
    int taken;

    // enter test mode while the core is in reset, then leave the reset
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        repeat (4) @(posedge clk);
        test_mode <= #(DRIVE_DELAY) 1;
      end
    join
    wait_core_ready();

    // a run starts and takes keys
    load_case("small");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    start_run(0, START_PLAIN);
    arm_watchdog(5000.0, "test mode");
    waited = 0;
    while (u_keys.accepted < 100 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (u_keys.accepted < 100) begin
      bench_error($sformatf("test mode: %0d key beats accepted in %0d cycles after START", u_keys.accepted, waited));
      return;
    end

    // rst_n acts at the first clk edge after it falls
    while (!(key_valid && key_ready))
      @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 0;
    @(posedge clk);
    if (key_ready !== 1'b0)
      bench_error("test mode: key_ready high at the first clk edge after rst_n fell");
    taken = u_keys.accepted;
    u_keys.stop();
    abandon_layer();
    fork
      begin
        repeat (core_reset_cycles - 1) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1;
      end
      watch_core_reset(seen);
    join
    if (!seen)
      bench_error("test mode: CORE_RESET never read as set");
    wait_core_ready();
    if (u_keys.accepted != taken)
      bench_error("test mode: key beat accepted in the core reset");
    read_status(status);
    if (status != 32'h8)
      bench_error($sformatf("test mode: STATUS 0x%08h after a core reset in a run, expected ABORTED alone", status));
    check_register_values(run_tokens[0], run_merge[0], run_beats[0], run_layers[0]);
    u_ahb.write(REG_STATUS, 32'h8);

    // a layer without merges goes on through the similarity pass and the gather
    // builder, so that the function enables every memory while test mode holds it
    // disabled. The memories then read as unknown, so the gather stream is held
    // off, no output is judged, and rst_n ends the layer.
    load_case("r0");
    u_act.clear();
    u_act.load(case_file("act_init", 0));
    u_gather.ready_low_percent = 100;
    start_run(0, START_PLAIN);
    arm_watchdog(layer_budget_ns(0), "test mode, layer without merges");
    waited = 0;
    while (!gather_valid && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    fork
      core_reset_pulse(core_reset_cycles);
      watch_core_reset(seen);
    join
    if (!seen)
      bench_error("test mode: CORE_RESET never read as set");
    wait_core_ready();
    u_gather.ready_low_percent = 0;
    read_status(status);
    if (status != 32'h8)
      bench_error($sformatf("test mode: STATUS 0x%08h after a core reset in a run, expected ABORTED alone", status));
    u_ahb.write(REG_STATUS, 32'h8);
    if (test_mode_probes > 0) begin
      $display("test mode: %0d of %0d memories enabled by the function, gather entry presented after %0d cycles",
               test_mode_requests, test_mode_probes, waited);
      if (test_mode_requests != test_mode_probes)
        bench_error($sformatf("test mode: the function enabled only %0d of %0d memories", test_mode_requests, test_mode_probes));
    end

    // the keys reach the outputs only through the memories, which test mode holds disabled,
    // so two runs whose keys differ only in the order of their tokens give the same outputs
    for (int variant = 0; variant < 2; variant++)
      test_mode_trace(variant);
    if (trace_signature[0] != trace_signature[1] || trace_counts[0] != trace_counts[1])
      bench_error("test mode: reversing the keys of the tokens changed the outputs, so a memory took data while test mode held it disabled");

    // back to functional mode under reset, and a full case
    fork
      core_reset_pulse(core_reset_cycles);
      begin
        repeat (4) @(posedge clk);
        test_mode <= #(DRIVE_DELAY) 0;
      end
    join
    wait_core_ready();
    run_case("n2");
  endtask

  // main
  initial begin : main
    logic [31:0] status;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("error_limit=%d", error_limit))
      ;
    if ($value$plusargs("cases=%s", cases_folder))
      ;
    hclk_offset_ns = 0.1 + 0.001 * real'((seed * 7919 + 331) % 1700);
    u_keys.random_state = 32'h9E37_79B9 ^ seed;
    u_act.random_state = 32'h85EB_CA6B ^ (seed << 4);
    u_gather.random_state = 32'hC2B2_AE35 ^ (seed << 8);
    $display("test %s seed %0d clk %.4f ns hclk %.3f ns offset %.3f ns", test_name, seed, period_ns, hclk_period_ns, hclk_offset_ns);

    power_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "extremes": test_extremes();
      "resets": test_resets();
      "reset_orders": test_reset_orders();
      "reset_flags": test_reset_flags();
      "handshakes": test_handshakes();
      "regs": test_regs();
      "threshold": test_threshold();
      "eligible": test_eligible();
      "key_irq": test_key_irq();
      default: bench_fatal({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    if (port_tail_layers > 0 && port_tail_low == port_tail_high)
      $display("tail at the ports: %0d layers with merges, %0d cycles in each", port_tail_layers, port_tail_low);
    else if (port_tail_layers > 0)
      $display("tail at the ports: %0d layers with merges, %0d to %0d cycles", port_tail_layers, port_tail_low, port_tail_high);
    else
      $display("tail at the ports: no layer with merges checked");
    tail_summary(figures);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
