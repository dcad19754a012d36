module tmu_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_gate,
  input  logic             scan_en,
  input  logic [8:0]       n_tokens,
  input  logic [6:0]       r,
  input  logic [4:0]       beats,
  input  logic             list_ready,
  input  logic [6:0]       list_count,
  input  logic [63:0][6:0] list_a,
  input  logic [6:0]       eligible_count,
  output logic             busy,
  output logic             done,
  output logic [8:0]       n_out,
  output logic             act_rd_valid,
  input  logic             act_rd_ready,
  output logic [12:0]      act_rd_addr,
  input  logic             act_rdata_valid,
  output logic             act_rdata_ready,
  input  logic [255:0]     act_rdata,
  output logic             act_wr_valid,
  input  logic             act_wr_ready,
  output logic [12:0]      act_wr_addr,
  output logic [255:0]     act_wr_data,
  output logic             gather_valid,
  input  logic             gather_ready,
  output logic [31:0]      gather_data,
  output logic             gather_last,
  output logic             em_ce,
  output logic             em_request,
  output logic             em_we,
  output logic [7:0]       em_addr,
  output logic [31:0]      em_wdata,
  input  logic [31:0]      em_rdata,
  output logic             nm_ce,
  output logic             nm_request,
  output logic             nm_we,
  output logic [7:0]       nm_addr,
  output logic [31:0]      nm_wdata,
  input  logic [31:0]      nm_rdata,
  output logic             no_ce,
  output logic             no_request,
  output logic             no_we,
  output logic [7:0]       no_addr,
  output logic [31:0]      no_wdata,
  output logic             gm_ce,
  output logic             gm_request,
  output logic             gm_we,
  output logic [7:0]       gm_addr,
  output logic [31:0]      gm_wdata,
  input  logic [31:0]      gm_rdata
);

  logic        running;
  logic        finished;
  logic        start;
  logic [6:0]  pair_limit;
  logic [6:0]  pair_now;
  logic [6:0]  pair_count;

  logic        fetch_request;
  logic [7:0]  fetch_address;
  logic        fetch_grant;
  logic        size_request;
  logic        size_write;
  logic [7:0]  size_address;
  logic [31:0] size_wdata;
  logic        size_grant;
  logic        record_request;
  logic [7:0]  record_address;
  logic        record_grant;

  logic        size_nm_ce;
  logic        size_nm_request;
  logic        size_nm_we;
  logic [7:0]  size_nm_addr;
  logic [31:0] size_nm_wdata;
  logic        build_nm_ce;
  logic        build_nm_request;
  logic [7:0]  build_nm_addr;
  logic        build_gm_ce;
  logic        build_gm_request;
  logic [7:0]  build_gm_addr;
  logic [31:0] build_gm_wdata;
  logic        stream_gm_ce;
  logic        stream_gm_request;
  logic [7:0]  stream_gm_addr;

  logic        mark_valid;
  logic [6:0]  mark_index;
  logic [6:0]  record_count;
  logic        sizes_done;
  logic        port_taken;
  logic [8:0]  built_count;

  logic        lane_clk;
  logic        lane_enable;
  logic [14:0] beat_weight;
  logic        product_hold;
  logic        result_load;
  logic        write_accept;
  logic        writes_done;

  // layer start when the merge list is ready
  assign start = list_ready & ~running & ~finished;
  assign pair_limit = (r < list_count) ? r : list_count;
  assign pair_now = (eligible_count < pair_limit) ? eligible_count : pair_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finished <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
      finished <= 1'b1;
    end else if (~list_ready) begin
      finished <= 1'b0;
    end
  end

  assign busy = running;

  // layer counts
  logic layer_load;
  logic layer_clk;

  assign layer_load = start;

  tmu_clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (layer_load),
    .test_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    pair_count <= pair_now;
    n_out <= n_tokens - {2'd0, pair_now};
  end

  // start_pairs reads the three registers instead of pair_now, which is zero exactly when one of
  // them is. The term reaches the merged token map's gate enable through the edge memory grant.
  logic start_pairs;

  assign start_pairs = (eligible_count != 7'd0) & (r != 7'd0) & (list_count != 7'd0);

  // edge memory: B index fetch, then size pass, then weight records
  assign fetch_grant = fetch_request;
  assign size_grant = size_request & ~fetch_request;
  assign record_grant = record_request & ~fetch_request & ~size_request;
  assign em_request = ~rst & (fetch_request | size_request | record_request);

  always_ff @(posedge clk) begin
    if (rst) begin
      em_ce <= 1'b0;
      em_we <= 1'b0;
      em_addr <= '0;
      em_wdata <= '0;
    end else begin
      em_ce <= fetch_request | size_request | record_request;
      em_we <= size_grant & size_write;
      if (fetch_grant) begin
        em_addr <= fetch_address;
      end else if (size_grant) begin
        em_addr <= size_address;
      end else if (record_grant) begin
        em_addr <= record_address;
      end else begin
        em_addr <= '0;
      end
      em_wdata <= size_grant ? size_wdata : 32'd0;
    end
  end

  tmu_merge_request u_request (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (start),
    .start_pairs   (start_pairs),
    .pair_count    (pair_count),
    .beats         (beats),
    .list_a        (list_a),
    .edge_request  (fetch_request),
    .edge_address  (fetch_address),
    .edge_grant    (fetch_grant),
    .edge_b        (em_rdata[6:0]),
    .write_accept  (write_accept),
    .act_rd_valid  (act_rd_valid),
    .act_rd_ready  (act_rd_ready),
    .act_rd_addr   (act_rd_addr)
  );

  tmu_merge_size u_size (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .pair_count   (pair_count),
    .list_a       (list_a),
    .edge_request (size_request),
    .edge_write   (size_write),
    .edge_address (size_address),
    .edge_wdata   (size_wdata),
    .edge_grant   (size_grant),
    .edge_b       (em_rdata[6:0]),
    .nm_ce        (size_nm_ce),
    .nm_request   (size_nm_request),
    .nm_we        (size_nm_we),
    .nm_addr      (size_nm_addr),
    .nm_wdata     (size_nm_wdata),
    .nm_rdata     (nm_rdata),
    .mark_valid   (mark_valid),
    .mark_index   (mark_index),
    .record_count (record_count),
    .sizes_done   (sizes_done)
  );

  tmu_merge_feed u_feed (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .start           (start),
    .start_pairs     (start_pairs),
    .pair_count      (pair_count),
    .beats           (beats),
    .record_count    (record_count),
    .edge_request    (record_request),
    .edge_address    (record_address),
    .edge_grant      (record_grant),
    .edge_weights    (em_rdata[31:8]),
    .edge_token      (em_rdata[7:0]),
    .act_rdata_valid (act_rdata_valid),
    .act_rdata_ready (act_rdata_ready),
    .act_wr_valid    (act_wr_valid),
    .act_wr_ready    (act_wr_ready),
    .act_wr_addr     (act_wr_addr),
    .lane_enable     (lane_enable),
    .beat_weight     (beat_weight),
    .product_hold    (product_hold),
    .result_load     (result_load),
    .write_accept    (write_accept),
    .writes_done     (writes_done)
  );

  // merge lanes on their own clock
  tmu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_lane
    tmu_merge_lane u_lane (
      .clk          (lane_clk),
      .read_data    (act_rdata[32 * k +: 32]),
      .weight       (beat_weight),
      .product_hold (product_hold),
      .result_load  (result_load),
      .write_data   (act_wr_data[32 * k +: 32])
    );
  end

  // gather list
  tmu_gather_build u_build (
    .clk         (clk),
    .rst         (rst),
    .rst_gate    (rst_gate),
    .scan_en     (scan_en),
    .start       (start),
    .n_tokens    (n_tokens),
    .mark_valid  (mark_valid),
    .mark_index  (mark_index),
    .sizes_done  (sizes_done),
    .nm_ce       (build_nm_ce),
    .nm_request  (build_nm_request),
    .nm_addr     (build_nm_addr),
    .nm_size     (nm_rdata[31:16]),
    .no_ce       (no_ce),
    .no_request  (no_request),
    .no_addr     (no_addr),
    .no_wdata    (no_wdata),
    .gm_ce       (build_gm_ce),
    .gm_request  (build_gm_request),
    .gm_addr     (build_gm_addr),
    .gm_wdata    (build_gm_wdata),
    .port_taken  (port_taken),
    .built_count (built_count)
  );

  assign no_we = no_ce;

  tmu_gather_stream u_stream (
    .clk          (clk),
    .rst          (rst),
    .rst_gate     (rst_gate),
    .scan_en      (scan_en),
    .start        (start),
    .entry_count  (n_out),
    .built_count  (built_count),
    .port_taken   (port_taken),
    .writes_done  (writes_done),
    .gm_ce        (stream_gm_ce),
    .gm_request   (stream_gm_request),
    .gm_addr      (stream_gm_addr),
    .gm_rdata     (gm_rdata),
    .gather_valid (gather_valid),
    .gather_ready (gather_ready),
    .gather_data  (gather_data),
    .gather_last  (gather_last),
    .finished     (done)
  );

  // the size pass and the walk never overlap, nor do builder writes and stream reads
  assign nm_ce = size_nm_ce | build_nm_ce;
  assign nm_request = size_nm_request | build_nm_request;
  assign nm_we = size_nm_we;
  assign nm_addr = size_nm_addr | build_nm_addr;
  assign nm_wdata = size_nm_wdata;
  assign gm_ce = build_gm_ce | stream_gm_ce;
  assign gm_request = build_gm_request | stream_gm_request;
  assign gm_we = build_gm_ce;
  assign gm_addr = build_gm_addr | stream_gm_addr;
  assign gm_wdata = build_gm_wdata;

endmodule
