module tmu_gather_build (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  n_tokens,
  input  logic        mark_valid,
  input  logic [6:0]  mark_index,
  input  logic        sizes_done,
  output logic        nm_ce,
  output logic        nm_request,
  output logic [7:0]  nm_addr,
  input  logic [15:0] nm_size,
  output logic        no_ce,
  output logic        no_request,
  output logic [7:0]  no_addr,
  output logic [31:0] no_wdata,
  output logic        gm_ce,
  output logic        gm_request,
  output logic [7:0]  gm_addr,
  output logic [31:0] gm_wdata,
  output logic        port_taken,
  output logic [8:0]  built_count
);

  logic [127:0]    merged;
  logic            walking;
  logic            walked;
  logic [8:0]      token;
  logic            survivor;
  logic            read;
  logic [2:0]      track_valid;
  logic [2:0][7:0] track_token;

  // merged A tokens
  logic merged_load;
  logic merged_clk;

  assign merged_load = start | mark_valid;

  tmu_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (merged_load),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    if (start) begin
      merged <= '0;
    end else begin
      merged[mark_index] <= 1'b1;
    end
  end

  // walk tokens 0 to N-1 once the sizes are final
  assign survivor = token[0] | ~merged[token[7:1]];
  assign read = walking & (token != n_tokens) & survivor;

  // walk position
  logic token_load;
  logic token_clk;

  assign token_load = rst_gate | start | (walking & (token != n_tokens));

  tmu_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (rst) begin
      token <= '0;
    end else if (start) begin
      token <= '0;
    end else begin
      token <= token + 9'd1;
    end
  end

  // the walk ends for good at N, because the token count changes for the next layer
  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      walked <= 1'b0;
    end else if (start) begin
      walking <= 1'b0;
      walked <= 1'b0;
    end else if (~walking) begin
      walking <= sizes_done & ~walked;
    end else if (token == n_tokens) begin
      walking <= 1'b0;
      walked <= 1'b1;
    end
  end

  assign nm_request = ~rst & read;

  always_ff @(posedge clk) begin
    if (rst) begin
      nm_ce <= 1'b0;
      nm_addr <= '0;
    end else begin
      nm_ce <= read;
      nm_addr <= read ? token[7:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[1:0], read};
    end
  end

  always_ff @(posedge clk) begin
    track_token <= {track_token[1:0], token[7:0]};
  end

  // next layer's size and gather entry at the compacted index
  assign port_taken = track_valid[2];
  assign gm_request = ~rst & track_valid[2];

  // size word {size, 16'h0000} and gather entry {size, 8'h00, token}
  // the two memories take the same enable, address and size, so one register of each drives both
  always_ff @(posedge clk) begin
    if (rst) begin
      gm_ce <= 1'b0;
      gm_addr <= '0;
      gm_wdata[31:16] <= '0;
      gm_wdata[7:0] <= '0;
    end else if (track_valid[2]) begin
      gm_ce <= 1'b1;
      gm_addr <= built_count[7:0];
      gm_wdata[31:16] <= nm_size;
      gm_wdata[7:0] <= track_token[2];
    end else begin
      gm_ce <= 1'b0;
      gm_addr <= '0;
      gm_wdata[31:16] <= '0;
      gm_wdata[7:0] <= '0;
    end
  end

  assign no_ce = gm_ce;
  assign no_request = gm_request;
  assign no_addr = gm_addr;
  assign no_wdata = {gm_wdata[31:16], 16'h0000};
  assign gm_wdata[15:8] = 8'h00;

  logic built_load;
  logic built_clk;

  assign built_load = rst_gate | start | track_valid[2];

  tmu_clock_gate u_built_gate (
    .clk         (clk),
    .enable      (built_load),
    .test_enable (scan_en),
    .gated_clk   (built_clk)
  );

  always_ff @(posedge built_clk) begin
    if (rst | start) begin
      built_count <= '0;
    end else begin
      built_count <= built_count + 9'd1;
    end
  end

endmodule
