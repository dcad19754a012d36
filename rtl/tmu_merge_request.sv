module tmu_merge_request (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic             start_pairs,
  input  logic [6:0]       pair_count,
  input  logic [4:0]       beats,
  input  logic [63:0][6:0] list_a,
  output logic             edge_request,
  output logic [7:0]       edge_address,
  input  logic             edge_grant,
  input  logic [6:0]       edge_b,
  input  logic             write_accept,
  output logic             act_rd_valid,
  input  logic             act_rd_ready,
  output logic [12:0]      act_rd_addr
);

  logic             active;
  logic [6:0]       fetch_pair;
  logic [6:0]       fetch_index;
  logic [6:0]       fetch_a;
  logic [2:0]       fetch_delay;
  logic             push;

  logic [6:0][6:0]  history;
  logic [6:0]       history_valid;
  logic [6:0]       match;
  logic [3:0]       distance;
  logic [7:0]       limit;

  logic [1:0]       queue_count;
  logic [6:0]       head_a;
  logic [6:0]       head_b;
  logic [7:0]       head_limit;
  logic [6:0]       next_a;
  logic [6:0]       next_b;
  logic [7:0]       next_limit;

  logic [6:0]       pair;
  logic [4:0]       beat;
  logic             side;
  logic [8:0]       pending;
  logic [8:0]       pending_less;
  logic             free;
  logic             can_issue;
  logic             clear_hold;
  logic             clear_take;
  (* keep *) logic  issue_hold;
  (* keep *) logic  issue_take;
  logic             issue;
  logic             last_beat;
  logic             pop;
  (* keep *) logic [8:0] pending_hold;
  (* keep *) logic [8:0] pending_take;

  // B index fetch from the edge memory, one outstanding
  assign fetch_index = start ? 7'd0 : fetch_pair;
  assign edge_request = start ? start_pairs : active & (fetch_delay == 3'd0) & (queue_count != 2'd2) & (fetch_pair != pair_count);
  assign edge_address = {1'b0, list_a[fetch_index[5:0]]};
  assign push = fetch_delay[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pair <= '0;
      fetch_delay <= '0;
    end else begin
      fetch_delay <= {fetch_delay[1:0], edge_grant};
      if (edge_grant) begin
        fetch_pair <= fetch_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_grant) begin
      fetch_a <= list_a[fetch_index[5:0]];
    end
  end

  // distance back to the latest earlier pair on the same B token, at most 8
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      match[k] = history_valid[k] & (history[k] == edge_b);
    end
    distance = 4'd8;
    for (int k = 6; k >= 0; k--) begin
      if (match[k]) begin
        distance = 4'(k + 1);
      end
    end
  end

  assign limit = {4'd0, distance} * {3'd0, beats};

  always_ff @(posedge clk) begin
    if (rst | start) begin
      history_valid <= '0;
    end else if (push) begin
      history_valid <= {history_valid[5:0], 1'b1};
    end
  end

  logic history_load;
  logic history_clk;

  assign history_load = push;

  tmu_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[5:0], edge_b};
  end

  // pair queue, two entries
  // pop arrives late, so it selects last
  always_ff @(posedge clk) begin
    if (rst | start) begin
      queue_count <= '0;
    end else if (pop) begin
      queue_count <= queue_count + {1'b0, push} - 2'd1;
    end else begin
      queue_count <= queue_count + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (push & ~queue_count[1]) begin
        head_a <= fetch_a;
        head_b <= edge_b;
        head_limit <= limit;
      end else begin
        head_a <= next_a;
        head_b <= next_b;
        head_limit <= next_limit;
      end
    end else begin
      if (push & (queue_count == 2'd0)) begin
        head_a <= fetch_a;
        head_b <= edge_b;
        head_limit <= limit;
      end
      if (push & (queue_count == 2'd1)) begin
        next_a <= fetch_a;
        next_b <= edge_b;
        next_limit <= limit;
      end
    end
  end

  // request order A0, B0, A1, B1 and so on, pairs back to back
  assign free = ~act_rd_valid | act_rd_ready;
  assign can_issue = active & free & (pair != pair_count) & (queue_count != 2'd0);
  assign last_beat = beat == beats - 5'd1;

  // re-read hazard for both outcomes of the write port
  // write_accept follows act_wr_ready, which arrives late, so the compares and sums are built
  // from registers alone and the accept only selects between them at the end. The two outcomes
  // are kept wires, because synthesis otherwise folds the select back into the compare.
  assign pending_less = pending - 9'd1;
  assign clear_hold = pending < {1'b0, head_limit};
  assign clear_take = pending_less < {1'b0, head_limit};
  assign issue_hold = can_issue & (~side | clear_hold);
  assign issue_take = can_issue & (~side | clear_take);
  assign pending_hold = pending + {8'd0, issue_hold & side};
  assign pending_take = pending_less + {8'd0, issue_take & side};

  assign issue = write_accept ? issue_take : issue_hold;
  assign pop = write_accept ? (issue_take & side & last_beat) : (issue_hold & side & last_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      act_rd_valid <= 1'b0;
      act_rd_addr <= '0;
      pair <= '0;
      beat <= '0;
      side <= 1'b0;
      pending <= '0;
    end else if (start) begin
      active <= start_pairs;
      act_rd_valid <= start_pairs;
      act_rd_addr <= start_pairs ? {list_a[0], 1'b0, 5'd0} : 13'd0;
      pair <= '0;
      beat <= '0;
      side <= 1'b1;
      pending <= '0;
    end else begin
      pending <= write_accept ? pending_take : pending_hold;
      if (free) begin
        act_rd_valid <= issue;
        if (side) begin
          act_rd_addr <= {head_b, 1'b1, beat};
        end else begin
          act_rd_addr <= {head_a, 1'b0, beat};
        end
      end
      if (issue) begin
        side <= ~side;
        if (side) begin
          beat <= last_beat ? 5'd0 : beat + 5'd1;
          if (last_beat) begin
            pair <= pair + 7'd1;
          end
        end
      end
    end
  end

endmodule
