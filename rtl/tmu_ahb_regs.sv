module tmu_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        run_request,
  output logic [8:0]  shadow_tokens,
  output logic [6:0]  shadow_merge,
  output logic [4:0]  shadow_beats,
  output logic [7:0]  shadow_layers,
  output logic        shadow_new_seq,
  output logic [15:0] shadow_threshold,

  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_in_reset,
  input  logic [8:0]  result_tokens,
  input  logic [7:0]  result_layers,
  input  logic        result_key_error
);

  localparam logic [3:0] REG_CAP        = 4'd0;
  localparam logic [3:0] REG_CTRL       = 4'd1;
  localparam logic [3:0] REG_STATUS     = 4'd2;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd3;
  localparam logic [3:0] REG_TOKENS     = 4'd4;
  localparam logic [3:0] REG_MERGE      = 4'd5;
  localparam logic [3:0] REG_BEATS      = 4'd6;
  localparam logic [3:0] REG_LAYERS     = 4'd7;
  localparam logic [3:0] REG_RESULT     = 4'd8;
  localparam logic [3:0] REG_THRESHOLD  = 4'd9;

  localparam logic [3:0]  CAP_LANES    = 4'(LANES);
  localparam logic [7:0]  CAP_MAX_R    = 8'd64;
  localparam logic [8:0]  CAP_MAX_N    = 9'd256;
  localparam logic        CAP_THRESHOLD = 1'b1;
  localparam logic        CAP_KEY_ERROR_IRQ = 1'b1;

  logic        busy;
  logic [2:0]  irq_enable;
  logic [8:0]  tokens;
  logic [6:0]  merge;
  logic [4:0]  beats;
  logic [7:0]  layers;
  logic [15:0] threshold;
  logic        status_done;
  logic        status_aborted;
  logic        status_key_error;
  logic [8:0]  result_tokens_q;
  logic [7:0]  result_layers_q;

  // address phase decode
  logic        address_phase;
  logic        mapped;
  logic        well_formed;
  logic        read_only_target;
  logic        checked_write;
  logic        early_error;

  assign address_phase = hsel & hready & htrans[1];
  assign mapped = (haddr[11:6] == 6'd0) & (haddr[5:2] <= REG_THRESHOLD);
  assign well_formed = mapped & (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign read_only_target = (haddr[5:2] == REG_CAP) | (haddr[5:2] == REG_RESULT);
  assign early_error = ~well_formed | (hwrite & read_only_target);
  assign checked_write = hwrite
                       & ((haddr[5:2] == REG_CTRL)
                        | (haddr[5:2] == REG_TOKENS)
                        | (haddr[5:2] == REG_MERGE)
                        | (haddr[5:2] == REG_BEATS)
                        | (haddr[5:2] == REG_LAYERS)
                        | (haddr[5:2] == REG_THRESHOLD));

  // data phase state
  logic [3:0]  data_index;
  logic        read_phase;
  logic        plain_write_phase;
  logic        checked_write_phase;
  logic        error_second_cycle;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      plain_write_phase <= 1'b0;
      checked_write_phase <= 1'b0;
    end else if (hreadyout) begin
      read_phase <= address_phase & ~early_error & ~hwrite;
      plain_write_phase <= address_phase & ~early_error & hwrite & ~checked_write;
      checked_write_phase <= address_phase & ~early_error & checked_write;
    end else begin
      checked_write_phase <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase & hreadyout) begin
      data_index <= haddr[5:2];
    end
  end

  // write checks, decided in the wait state of a checked write
  logic        value_in_range;
  logic        write_refused;
  logic        write_accepted;
  logic        start_accepted;

  always_comb begin
    case (data_index)
      REG_TOKENS: value_in_range = (hwdata[8:0] >= 9'd2) & (hwdata[8:0] <= 9'd256);
      REG_MERGE:  value_in_range = hwdata[6:0] <= 7'd64;
      REG_BEATS:  value_in_range = (hwdata[4:0] >= 5'd1) & (hwdata[4:0] <= 5'd24);
      REG_LAYERS: value_in_range = hwdata[7:0] != 8'd0;
      default:    value_in_range = 1'b1;
    endcase
  end

  always_comb begin
    if (data_index == REG_CTRL) begin
      write_refused = hwdata[0] & (busy | core_in_reset);
    end else begin
      write_refused = busy | ~value_in_range;
    end
  end

  assign write_accepted = checked_write_phase & ~write_refused;
  assign start_accepted = write_accepted & (data_index == REG_CTRL) & hwdata[0];

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      error_second_cycle <= 1'b0;
    end else if (error_second_cycle) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
      error_second_cycle <= 1'b0;
    end else if (checked_write_phase) begin
      hreadyout <= ~write_refused;
      hresp <= write_refused;
      error_second_cycle <= write_refused;
    end else if (hreadyout & address_phase & early_error) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
      error_second_cycle <= 1'b1;
    end else if (hreadyout & address_phase & checked_write) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tokens <= 9'd256;
      merge <= 7'd64;
      beats <= 5'd24;
      layers <= 8'd1;
      threshold <= 16'h8000;
    end else if (write_accepted) begin
      case (data_index)
        REG_TOKENS: tokens <= hwdata[8:0];
        REG_MERGE:  merge <= hwdata[6:0];
        REG_BEATS:  beats <= hwdata[4:0];
        REG_LAYERS: layers <= hwdata[7:0];
        REG_THRESHOLD: threshold <= hwdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= 3'b000;
    end else if (plain_write_phase & (data_index == REG_IRQ_ENABLE)) begin
      irq_enable <= hwdata[2:0];
    end
  end

  // the core samples the shadow copy only after the request has crossed, so it needs no reset
  always_ff @(posedge hclk) begin
    if (start_accepted) begin
      shadow_tokens <= tokens;
      shadow_merge <= merge;
      shadow_beats <= beats;
      shadow_layers <= layers;
      shadow_new_seq <= hwdata[1];
      shadow_threshold <= threshold;
    end
  end

  // start and done handshake
  logic run_finished;
  logic run_aborted;

  // hresetn alone clears run_request and leaves a core run going on. From hresetn until the core
  // is seen idle, done or in reset, or a START is accepted, a core seen busy out of reset holds
  // such a run, not started since hresetn, and a core reset before its end aborts it as well.
  // A core reset state that has crossed while hresetn was low clears the first flag before the
  // second can be set, so both resets together set nothing.
  logic run_untracked;
  logic run_unstarted;
  logic [1:0] settle_count;
  logic core_seen_idle;

  // A START taken just before hresetn shows as the core's busy up to three hclk cycles after
  // hresetn rises (with clk at 711 MHz or more), so an idle core is believed only from then on.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign core_seen_idle = ~core_busy & (settle_count == 2'd0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run_untracked <= 1'b1;
    end else if (start_accepted | core_done | core_in_reset | core_seen_idle) begin
      run_untracked <= 1'b0;
    end
  end

  // the core's done may last one clk cycle, too short to cross, so its busy falling also ends the run
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run_unstarted <= 1'b0;
    end else if (core_done | core_in_reset | ~core_busy) begin
      run_unstarted <= 1'b0;
    end else if (run_untracked) begin
      run_unstarted <= 1'b1;
    end
  end

  assign run_finished = run_request & core_done & ~core_in_reset;
  assign run_aborted = (run_request | run_unstarted) & core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run_request <= 1'b0;
    end else if (start_accepted) begin
      run_request <= 1'b1;
    end else if (run_finished | run_aborted) begin
      run_request <= 1'b0;
    end
  end

  assign busy = run_request | core_busy | core_done;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      result_tokens_q <= 9'd0;
      result_layers_q <= 8'd0;
    end else if (run_finished) begin
      result_tokens_q <= result_tokens;
      result_layers_q <= result_layers;
    end
  end

  // status, a new event wins over a clear in the same cycle
  logic status_write;

  assign status_write = plain_write_phase & (data_index == REG_STATUS);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_key_error <= 1'b0;
    end else begin
      if (run_finished) begin
        status_done <= 1'b1;
      end else if (status_write & hwdata[2]) begin
        status_done <= 1'b0;
      end

      if (run_aborted) begin
        status_aborted <= 1'b1;
      end else if (status_write & hwdata[3]) begin
        status_aborted <= 1'b0;
      end

      if (run_finished & result_key_error) begin
        status_key_error <= 1'b1;
      end else if (status_write & hwdata[4]) begin
        status_key_error <= 1'b0;
      end
    end
  end

  assign irq = (status_done & irq_enable[0])
             | (status_aborted & irq_enable[1])
             | (status_key_error & irq_enable[2]);

  // read data
  always_comb begin
    hrdata = 32'd0;
    if (read_phase) begin
      case (data_index)
        REG_CAP:        hrdata = {6'd0, CAP_KEY_ERROR_IRQ, CAP_THRESHOLD, 3'd0, CAP_MAX_N, CAP_MAX_R, CAP_LANES};
        REG_STATUS:     hrdata = {27'd0, status_key_error, status_aborted, status_done, core_in_reset, busy};
        REG_IRQ_ENABLE: hrdata = {29'd0, irq_enable};
        REG_TOKENS:     hrdata = {23'd0, tokens};
        REG_MERGE:      hrdata = {25'd0, merge};
        REG_BEATS:      hrdata = {27'd0, beats};
        REG_LAYERS:     hrdata = {24'd0, layers};
        REG_RESULT:     hrdata = {8'd0, result_layers_q, 7'd0, result_tokens_q};
        REG_THRESHOLD:  hrdata = {16'd0, threshold};
        default:        hrdata = 32'd0;
      endcase
    end
  end

endmodule
