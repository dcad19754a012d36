module tmu_merge_feed (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic        start,
  input  logic        start_pairs,
  input  logic [6:0]  pair_count,
  input  logic [4:0]  beats,
  input  logic [6:0]  record_count,
  output logic        edge_request,
  output logic [7:0]  edge_address,
  input  logic        edge_grant,
  input  logic [23:0] edge_weights,
  input  logic [7:0]  edge_token,
  input  logic        act_rdata_valid,
  output logic        act_rdata_ready,
  output logic        act_wr_valid,
  input  logic        act_wr_ready,
  output logic [12:0] act_wr_addr,
  output logic        lane_enable,
  output logic [14:0] beat_weight,
  output logic        product_hold,
  output logic        result_load,
  output logic        write_accept,
  output logic        writes_done
);

  logic        active;
  logic [6:0]  fetch_pair;
  logic [2:0]  fetch_delay;
  logic        fetch_outstanding;
  logic        push;
  logic [14:0] record_weight_a;
  logic [14:0] record_weight_b;

  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic [14:0] head_weight_a;
  logic [14:0] head_weight_b;
  logic [7:0]  head_token;
  logic [14:0] next_weight_a;
  logic [14:0] next_weight_b;
  logic [7:0]  next_token;

  logic        accept;
  logic        beat_side;
  logic [4:0]  beat;
  logic        last_beat;
  logic        pop;

  logic        valid_operand;
  logic        side_operand;
  logic [12:0] address_operand;
  logic        valid_exact;
  logic        side_exact;
  logic [12:0] address_exact;
  logic        valid_product;
  logic        side_product;
  logic [12:0] address_product;
  logic        valid_order;
  logic [12:0] address_order;
  logic        valid_total;
  logic [12:0] address_total;
  logic        valid_normal;
  logic        valid_waiting;
  logic [12:0] address_normal;

  logic        lanes_on;
  logic        stall;
  logic        advance;
  logic        write_valid_next;
  logic        valid_normal_next;
  logic        stall_next;
  logic [4:0]  write_beat;
  logic [6:0]  written_pairs;
  logic        last_write;
  logic        last_pair;

  // record fetch from the edge memory, one outstanding
  assign fetch_outstanding = |fetch_delay;
  assign edge_request = active & ~fetch_outstanding & (queue_count != 2'd2) & (fetch_pair != record_count) & (fetch_pair != pair_count);
  assign edge_address = {1'b1, fetch_pair};
  assign push = fetch_delay[2];

  always_ff @(posedge clk) begin
    if (rst | start) begin
      fetch_pair <= '0;
      fetch_delay <= '0;
    end else begin
      fetch_delay <= {fetch_delay[1:0], edge_grant};
      if (edge_grant) begin
        fetch_pair <= fetch_pair + 7'd1;
      end
    end
  end

  // record word: both weight codes and the B token
  assign record_weight_a = {(edge_weights[23:19] == 5'd0) ? 3'b000 : 3'b011, edge_weights[23:12]};
  assign record_weight_b = {(edge_weights[11:7] == 5'd0) ? 3'b000 : 3'b011, edge_weights[11:0]};

  // pair queue, two entries
  assign accept = act_rdata_valid & act_rdata_ready;
  assign last_beat = beat == beats - 5'd1;
  assign pop = accept & beat_side & last_beat;
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst | start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_weight_a <= next_weight_a;
      head_weight_b <= next_weight_b;
      head_token <= next_token;
    end
    if (push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & pop))) begin
      head_weight_a <= record_weight_a;
      head_weight_b <= record_weight_b;
      head_token <= edge_token;
    end
    if (push & (queue_count == 2'd1) & ~pop) begin
      next_weight_a <= record_weight_a;
      next_weight_b <= record_weight_b;
      next_token <= edge_token;
    end
  end

  // read data order A, B per beat
  always_ff @(posedge clk) begin
    if (rst | start) begin
      beat_side <= 1'b0;
      beat <= '0;
    end else if (accept) begin
      beat_side <= ~beat_side;
      if (beat_side) begin
        beat <= last_beat ? 5'd0 : beat + 5'd1;
      end
    end
  end

  // weight of the side of the next accepted beat
  // every merge lane registers its own copy with its operands, so that no single register
  // drives the recoding of all 16 multipliers
  assign beat_weight = beat_side ? head_weight_b : head_weight_a;

  // lane pipeline tags
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_operand <= 1'b0;
      valid_exact <= 1'b0;
      valid_product <= 1'b0;
      valid_order <= 1'b0;
      valid_total <= 1'b0;
      valid_normal <= 1'b0;
      valid_waiting <= 1'b0;
    end else begin
      valid_operand <= accept;
      valid_exact <= valid_operand;
      valid_product <= valid_exact;
      valid_order <= valid_product & side_product;
      valid_total <= valid_order;
      valid_normal <= valid_total;
      valid_waiting <= valid_total;
    end
  end

  always_ff @(posedge lane_clk) begin
    side_operand <= beat_side;
    address_operand <= {head_token, beat};
    side_exact <= side_operand;
    address_exact <= address_operand;
    side_product <= side_exact;
    address_product <= address_exact;
    address_order <= address_product;
    address_total <= address_order;
    address_normal <= address_total;
  end

  assign product_hold = valid_product & ~side_product;
  assign result_load = valid_normal;

  // write port, the lanes stop while a result waits behind a held write
  // valid_waiting is a copy of valid_normal for the control below, so that the lane clock gate
  // enable does not hang on the result load net of all eight lanes
  assign stall = act_wr_valid & valid_waiting;
  assign advance = lanes_on & ~stall;
  assign lane_enable = rst_gate | advance;
  assign write_accept = act_wr_valid & act_wr_ready;
  assign write_valid_next = (act_wr_valid & ~act_wr_ready) | (advance & valid_waiting);
  assign valid_normal_next = advance ? valid_total : valid_waiting;
  assign stall_next = write_valid_next & valid_normal_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_wr_valid <= 1'b0;
      act_rdata_ready <= 1'b0;
    end else begin
      act_wr_valid <= write_valid_next;
      act_rdata_ready <= ~stall_next & (queue_count_next != 2'd0);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (valid_normal) begin
      act_wr_addr <= address_normal;
    end
  end

  // layer progress
  assign last_write = write_beat == beats - 5'd1;
  assign last_pair = written_pairs + 7'd1 == pair_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      write_beat <= '0;
      written_pairs <= '0;
    end else if (start) begin
      active <= 1'b1;
      write_beat <= '0;
      written_pairs <= '0;
    end else if (write_accept) begin
      if (last_write) begin
        write_beat <= '0;
        written_pairs <= written_pairs + 7'd1;
      end else begin
        write_beat <= write_beat + 5'd1;
      end
    end
  end

  // written_pairs == pair_count, registered
  // the lane clock gate sits high in the clock tree, so the compare is made a cycle ahead to keep
  // it out of the gate enable. pair_count is loaded only at start, and start_pairs tells whether
  // the new count is zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      writes_done <= 1'b0;
    end else if (start) begin
      writes_done <= ~start_pairs;
    end else if (write_accept & last_write) begin
      writes_done <= active & last_pair;
    end
  end

  assign lanes_on = active & ~writes_done;

endmodule
