module tmu #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [127:0] key_data,
  input  logic         key_last,

  output logic         act_rd_valid,
  input  logic         act_rd_ready,
  output logic [12:0]  act_rd_addr,
  input  logic         act_rdata_valid,
  output logic         act_rdata_ready,
  input  logic [255:0] act_rdata,

  output logic         act_wr_valid,
  input  logic         act_wr_ready,
  output logic [12:0]  act_wr_addr,
  output logic [255:0] act_wr_data,

  output logic         gather_valid,
  input  logic         gather_ready,
  output logic [31:0]  gather_data,
  output logic         gather_last,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // scan chains are stitched after the floorplan
  assign scan_out = 8'd0;

  // core reset
  logic rst;
  logic rst_gate;
  logic rst_sync_n;

  tmu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_gate   (rst_gate),
    .rst_sync_n (rst_sync_n)
  );

  // register block and crossing
  logic       run_request;
  logic       run_request_core;
  logic [8:0] shadow_tokens;
  logic [6:0] shadow_merge;
  logic [4:0] shadow_beats;
  logic [7:0] shadow_layers;
  logic       shadow_new_seq;
  logic [15:0] shadow_threshold;
  logic       core_busy;
  logic       core_done;
  logic       core_busy_fabric;
  logic       core_done_fabric;
  logic       core_in_reset_fabric;
  logic [8:0] result_tokens;
  logic [7:0] result_layers;
  logic       result_key_error;

  tmu_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq),
    .run_request      (run_request),
    .shadow_tokens    (shadow_tokens),
    .shadow_merge     (shadow_merge),
    .shadow_beats     (shadow_beats),
    .shadow_layers    (shadow_layers),
    .shadow_new_seq   (shadow_new_seq),
    .shadow_threshold (shadow_threshold),
    .core_busy        (core_busy_fabric),
    .core_done        (core_done_fabric),
    .core_in_reset    (core_in_reset_fabric),
    .result_tokens    (result_tokens),
    .result_layers    (result_layers),
    .result_key_error (result_key_error)
  );

  tmu_cdc u_cdc (
    .clk                  (clk),
    .hclk                 (hclk),
    .run_request          (run_request),
    .run_request_core     (run_request_core),
    .core_busy            (core_busy),
    .core_done            (core_done),
    .core_rst_n           (rst_sync_n),
    .core_busy_fabric     (core_busy_fabric),
    .core_done_fabric     (core_done_fabric),
    .core_in_reset_fabric (core_in_reset_fabric)
  );

  // sequencer
  logic       parity;
  logic       next_parity;
  logic [8:0] n_tokens;
  logic [6:0] merge_r;
  logic [4:0] merge_beats;
  logic [15:0] threshold;
  logic       size_init;
  logic       key_start;
  logic       key_done;
  logic       key_error;
  logic       similarity_start;
  logic       topr_clear;
  logic       merge_done;
  logic [8:0] merge_n_out;

  tmu_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .rst_gate         (rst_gate),
    .scan_en          (scan_en),
    .run_request      (run_request_core),
    .shadow_tokens    (shadow_tokens),
    .shadow_merge     (shadow_merge),
    .shadow_beats     (shadow_beats),
    .shadow_layers    (shadow_layers),
    .shadow_new_seq   (shadow_new_seq),
    .shadow_threshold (shadow_threshold),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .result_tokens    (result_tokens),
    .result_layers    (result_layers),
    .result_key_error (result_key_error),
    .parity           (parity),
    .next_parity      (next_parity),
    .n_tokens         (n_tokens),
    .merge_r          (merge_r),
    .merge_beats      (merge_beats),
    .threshold        (threshold),
    .size_init        (size_init),
    .key_start        (key_start),
    .key_done         (key_done),
    .key_error        (key_error),
    .similarity_start (similarity_start),
    .topr_clear       (topr_clear),
    .merge_done       (merge_done),
    .merge_n_out      (merge_n_out)
  );

  // key normalizer
  logic           key_ready_unit;
  logic [3:0]     key_norm_a_request;
  logic           key_norm_a_we;
  logic [7:0]     key_norm_a_addr;
  logic [127:0]   key_norm_a_wdata;
  logic [7:0]     key_norm_b_request;
  logic           key_norm_b_we;
  logic [6:0]     key_norm_b_addr;
  logic [127:0]   key_norm_b_wdata;
  logic           key_norm_nm_request;
  logic           key_norm_nm_we;
  logic [7:0]     key_norm_nm_addr;
  logic [31:0]    key_norm_nm_wdata;
  logic [31:0]    current_nm_rdata;

  tmu_key_norm u_key_norm (
    .clk       (clk),
    .rst       (rst),
    .rst_gate  (rst_gate),
    .scan_en   (scan_en),
    .start     (key_start),
    .n_tokens  (n_tokens),
    .size_init (size_init),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done      (key_done),
    .key_error (key_error),
    .key_valid (key_valid),
    .key_ready (key_ready_unit),
    .key_data  (key_data),
    .key_last  (key_last),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_ce      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .a_request (key_norm_a_request),
    .a_we      (key_norm_a_we),
    .a_addr    (key_norm_a_addr),
    .a_wdata   (key_norm_a_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .b_ce      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .b_request (key_norm_b_request),
    .b_we      (key_norm_b_we),
    .b_addr    (key_norm_b_addr),
    .b_wdata   (key_norm_b_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .nm_ce     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .nm_request (key_norm_nm_request),
    .nm_we     (key_norm_nm_we),
    .nm_addr   (key_norm_nm_addr),
    .nm_wdata  (key_norm_nm_wdata),
    .nm_rdata  (current_nm_rdata)
  );

  // similarity array
  logic [3:0]         sim_a_request;
  logic [7:0]         sim_a_addr;
  logic [3:0][127:0]  a_rdata;
  logic [7:0]         sim_bp_request;
  logic [7:0][6:0]    sim_bp_addr;
  logic [7:0][127:0]  bp_rdata;
  logic               sim_nm_request;
  logic [7:0]         sim_nm_addr;
  logic               sim_em_ce;
  logic               sim_em_request;
  logic [7:0]         sim_em_addr;
  logic [31:0]        sim_em_wdata;
  logic               edge_valid;
  logic [15:0]        edge_score;
  logic [6:0]         edge_a;
  logic               edge_last;
  logic               edge_eligible;

  tmu_sim_array #(
    .LANES (LANES)
  ) u_sim_array (
    .clk        (clk),
    .rst        (rst),
    .rst_gate   (rst_gate),
    .scan_en    (scan_en),
    .start      (similarity_start),
    .n_tokens   (n_tokens),
    .threshold  (threshold),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy       (),
    /* verilator lint_on PINCONNECTEMPTY */
    /* verilator lint_off PINCONNECTEMPTY */
    .a_ce       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .a_request  (sim_a_request),
    .a_addr     (sim_a_addr),
    .a_rdata    (a_rdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .bp_ce      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bp_request (sim_bp_request),
    .bp_addr    (sim_bp_addr),
    .bp_rdata   (bp_rdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .nm_ce      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .nm_request (sim_nm_request),
    .nm_addr    (sim_nm_addr),
    .nm_rdata   (current_nm_rdata),
    .em_ce      (sim_em_ce),
    .em_request (sim_em_request),
    .em_addr    (sim_em_addr),
    .em_wdata   (sim_em_wdata),
    .edge_valid (edge_valid),
    .edge_score (edge_score),
    .edge_a     (edge_a),
    /* verilator lint_off PINCONNECTEMPTY */
    .edge_b     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .edge_last  (edge_last),
    .edge_eligible (edge_eligible)
  );

  // top-r selector
  logic             list_ready;
  logic [6:0]       list_count;
  logic [63:0][6:0] list_a;

  tmu_topr u_topr (
    .clk        (clk),
    .rst        (rst),
    .rst_gate   (rst_gate),
    .scan_en    (scan_en),
    .clear      (topr_clear),
    .edge_valid (edge_valid),
    .edge_score (edge_score),
    .edge_a     (edge_a),
    .edge_last  (edge_last),
    .list_ready (list_ready),
    .list_count (list_count),
    .list_a     (list_a)
  );

  // eligible edges, counted beside the selector
  logic [6:0] eligible_count;

  tmu_edge_count u_edge_count (
    .clk            (clk),
    .rst            (rst),
    .clear          (topr_clear),
    .edge_valid     (edge_valid),
    .edge_eligible  (edge_eligible),
    .eligible_count (eligible_count)
  );

  // merge engine
  logic         act_rd_valid_unit;
  logic         act_rdata_ready_unit;
  logic         act_wr_valid_unit;
  logic         gather_valid_unit;
  logic         merge_em_request;
  logic         merge_em_we;
  logic [7:0]   merge_em_addr;
  logic [31:0]  merge_em_wdata;
  logic [31:0]  em_rdata;
  logic         merge_nm_request;
  logic         merge_nm_we;
  logic [7:0]   merge_nm_addr;
  logic [31:0]  merge_nm_wdata;
  logic         merge_no_request;
  logic         merge_no_we;
  logic [7:0]   merge_no_addr;
  logic [31:0]  merge_no_wdata;
  logic         gm_request;
  logic         gm_we;
  logic [7:0]   gm_addr;
  logic [31:0]  gm_wdata;
  logic [31:0]  gm_rdata;

  tmu_merge u_merge (
    .clk             (clk),
    .rst             (rst),
    .rst_gate        (rst_gate),
    .scan_en         (scan_en),
    .n_tokens        (n_tokens),
    .r               (merge_r),
    .beats           (merge_beats),
    .list_ready      (list_ready),
    .list_count      (list_count),
    .list_a          (list_a),
    .eligible_count  (eligible_count),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy            (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done            (merge_done),
    .n_out           (merge_n_out),
    .act_rd_valid    (act_rd_valid_unit),
    .act_rd_ready    (act_rd_ready),
    .act_rd_addr     (act_rd_addr),
    .act_rdata_valid (act_rdata_valid),
    .act_rdata_ready (act_rdata_ready_unit),
    .act_rdata       (act_rdata),
    .act_wr_valid    (act_wr_valid_unit),
    .act_wr_ready    (act_wr_ready),
    .act_wr_addr     (act_wr_addr),
    .act_wr_data     (act_wr_data),
    .gather_valid    (gather_valid_unit),
    .gather_ready    (gather_ready),
    .gather_data     (gather_data),
    .gather_last     (gather_last),
    /* verilator lint_off PINCONNECTEMPTY */
    .em_ce           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .em_request      (merge_em_request),
    .em_we           (merge_em_we),
    .em_addr         (merge_em_addr),
    .em_wdata        (merge_em_wdata),
    .em_rdata        (em_rdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .nm_ce           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .nm_request      (merge_nm_request),
    .nm_we           (merge_nm_we),
    .nm_addr         (merge_nm_addr),
    .nm_wdata        (merge_nm_wdata),
    .nm_rdata        (current_nm_rdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .no_ce           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .no_request      (merge_no_request),
    .no_we           (merge_no_we),
    .no_addr         (merge_no_addr),
    .no_wdata        (merge_no_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .gm_ce           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .gm_request      (gm_request),
    .gm_we           (gm_we),
    .gm_addr         (gm_addr),
    .gm_wdata        (gm_wdata),
    .gm_rdata        (gm_rdata)
  );

  // neighbor handshakes are held off while the core is in reset
  assign key_ready = key_ready_unit & ~rst;
  assign act_rd_valid = act_rd_valid_unit & ~rst;
  assign act_rdata_ready = act_rdata_ready_unit & ~rst;
  assign act_wr_valid = act_wr_valid_unit & ~rst;
  assign gather_valid = gather_valid_unit & ~rst;

  // A key banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_a_bank
    logic a_request;
    logic [7:0] a_addr;

    assign a_request = key_norm_a_request[bank] | sim_a_request[bank];
    assign a_addr = key_norm_a_addr | sim_a_addr;

    tmu_sram_a u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .request   (a_request),
      .we        (key_norm_a_we),
      .addr      (a_addr),
      .wdata     (key_norm_a_wdata),
      .rdata     (a_rdata[bank])
    );
  end

  // B key bank pairs, bank 2p in the low half of pair p
  for (genvar pair = 0; pair < 8; pair++) begin : g_b_bank
    logic b_request;
    logic [6:0] b_addr;

    assign b_request = key_norm_b_request[pair] | sim_bp_request[pair];
    assign b_addr = key_norm_b_addr | sim_bp_addr[pair];

    tmu_sram_b u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .request   (b_request),
      .we        (key_norm_b_we),
      .addr      (b_addr),
      .wdata     (key_norm_b_wdata),
      .rdata     (bp_rdata[pair])
    );
  end

  // edge memory
  logic        em_request;
  logic        em_we;
  logic [7:0]  em_addr;
  logic [31:0] em_wdata;

  assign em_request = sim_em_request | merge_em_request;
  assign em_we = sim_em_ce | merge_em_we;
  assign em_addr = sim_em_addr | merge_em_addr;
  assign em_wdata = sim_em_wdata | merge_em_wdata;

  tmu_sram_w u_edge_memory (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (em_request),
    .we        (em_we),
    .addr      (em_addr),
    .wdata     (em_wdata),
    .rdata     (em_rdata)
  );

  // gather map
  tmu_sram_w u_gather_map (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .request   (gm_request),
    .we        (gm_we),
    .addr      (gm_addr),
    .wdata     (gm_wdata),
    .rdata     (gm_rdata)
  );

  // norm and size memories, memory p is the current one in a layer of parity p
  // requests take next_parity, since the wrappers register them a cycle ahead of the addresses
  logic        current_request;
  logic        current_we;
  logic [7:0]  current_addr;
  logic [31:0] current_wdata;
  logic [1:0]  nm_request;
  logic [1:0]  nm_we;
  logic [1:0][7:0]  nm_addr;
  logic [1:0][31:0] nm_wdata;
  logic [1:0][31:0] nm_rdata;

  assign current_request = key_norm_nm_request | sim_nm_request | merge_nm_request;
  assign current_we = key_norm_nm_we | merge_nm_we;
  assign current_addr = key_norm_nm_addr | sim_nm_addr | merge_nm_addr;
  assign current_wdata = key_norm_nm_wdata | merge_nm_wdata;

  assign nm_request[0] = (current_request & ~next_parity) | (merge_no_request & next_parity);
  assign nm_we[0] = (current_we & ~parity) | (merge_no_we & parity);
  assign nm_addr[0] = (current_addr & {8{~parity}}) | (merge_no_addr & {8{parity}});
  assign nm_wdata[0] = (current_wdata & {32{~parity}}) | (merge_no_wdata & {32{parity}});

  assign nm_request[1] = (current_request & next_parity) | (merge_no_request & ~next_parity);
  assign nm_we[1] = (current_we & parity) | (merge_no_we & ~parity);
  assign nm_addr[1] = (current_addr & {8{parity}}) | (merge_no_addr & {8{~parity}});
  assign nm_wdata[1] = (current_wdata & {32{parity}}) | (merge_no_wdata & {32{~parity}});

  assign current_nm_rdata = parity ? nm_rdata[1] : nm_rdata[0];

  for (genvar memory = 0; memory < 2; memory++) begin : g_norm_memory
    tmu_sram_w u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .request   (nm_request[memory]),
      .we        (nm_we[memory]),
      .addr      (nm_addr[memory]),
      .wdata     (nm_wdata[memory]),
      .rdata     (nm_rdata[memory])
    );
  end

endmodule
