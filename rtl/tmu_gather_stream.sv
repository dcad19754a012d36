module tmu_gather_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        scan_en,
  input  logic        start,
  input  logic [8:0]  entry_count,
  input  logic [8:0]  built_count,
  input  logic        port_taken,
  input  logic        writes_done,
  output logic        gm_ce,
  output logic        gm_request,
  output logic [7:0]  gm_addr,
  input  logic [31:0] gm_rdata,
  output logic        gather_valid,
  input  logic        gather_ready,
  output logic [31:0] gather_data,
  output logic        gather_last,
  output logic        finished
);

  logic            active;
  logic [8:0]      read_index;
  logic            read;
  logic [2:0]      track_valid;
  logic [2:0]      in_flight;
  logic [2:0]      buffer_count;
  logic [3:0][31:0] buffer;
  logic [1:0]      buffer_head;
  logic [1:0]      buffer_tail;
  logic            buffer_push;
  logic            buffer_pop;
  logic [8:0]      send_index;
  logic            send_last;
  logic            output_free;

  // gather map reads in free port cycles, at most four entries held or in flight
  assign in_flight = {2'd0, track_valid[0]} + {2'd0, track_valid[1]} + {2'd0, track_valid[2]};
  assign read = active & (read_index != entry_count) & (read_index < built_count) & ~port_taken & (buffer_count + in_flight < 3'd4);

  assign gm_request = ~rst & read;

  always_ff @(posedge clk) begin
    if (rst) begin
      gm_ce <= 1'b0;
      gm_addr <= '0;
    end else begin
      gm_ce <= read;
      gm_addr <= read ? read_index[7:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[1:0], read};
    end
  end

  logic read_index_load;
  logic read_index_clk;

  assign read_index_load = rst_gate | start | read;

  tmu_clock_gate u_read_index_gate (
    .clk         (clk),
    .enable      (read_index_load),
    .test_enable (scan_en),
    .gated_clk   (read_index_clk)
  );

  always_ff @(posedge read_index_clk) begin
    if (rst | start) begin
      read_index <= '0;
    end else begin
      read_index <= read_index + 9'd1;
    end
  end

  // entry buffer
  assign buffer_push = track_valid[2];
  assign output_free = ~gather_valid | gather_ready;
  assign send_last = send_index == entry_count - 9'd1;
  assign buffer_pop = active & output_free & (buffer_count != 3'd0) & (~send_last | writes_done);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      buffer_count <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
    end
  end

  logic buffer_load;
  logic buffer_clk;

  assign buffer_load = buffer_push;

  tmu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer[buffer_tail] <= gm_rdata;
  end

  // the last entry waits for every merge write of the layer
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      gather_valid <= 1'b0;
      gather_last <= 1'b0;
      send_index <= '0;
      finished <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      gather_valid <= 1'b0;
      gather_last <= 1'b0;
      send_index <= '0;
      finished <= 1'b0;
    end else begin
      finished <= gather_valid & gather_ready & gather_last;
      if (gather_valid & gather_ready & gather_last) begin
        active <= 1'b0;
      end
      if (output_free) begin
        gather_valid <= buffer_pop;
        gather_last <= buffer_pop & send_last;
      end
      if (buffer_pop) begin
        send_index <= send_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      gather_data <= buffer[buffer_head];
    end
  end

endmodule
