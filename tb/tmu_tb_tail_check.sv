`timescale 1ns/1ps

module tmu_tb_tail_check
  import tmu_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       list_ready,
  input  logic       start,
  input  logic       running,
  input  logic       finished,
  input  logic [6:0] pair_count,
  input  logic       act_rd_valid
);

  // T_TAIL, and the bound that no tail may exceed
  localparam int TAIL_SPECIFIED = 8;
  localparam int TAIL_LIMIT = 14;

  localparam int WAIT_CLEAR = 0;
  localparam int WAIT_LIST = 1;
  localparam int WAIT_REQUEST = 2;

  int  phase = WAIT_CLEAR;
  real edge_ns = -1.0;
  real period_ns = 0.0;
  real stall_ns = -1.0;
  real product_ns = -1.0;
  int  elapsed = 0;

  initial
    tail_bound = 1;

  function automatic void judge(int cycles);
    if (stall_ns >= product_ns) begin
      tail_stalled_layers++;
      return;
    end
    tail_layers++;
    if (cycles > tail_worst)
      tail_worst = cycles;
    if (cycles > TAIL_LIMIT)
      bench_error($sformatf("tail: %0d cycles from the last dot product to the first merge read request with no stall, above the limit of %0d",
                            cycles, TAIL_LIMIT));
    if (cycles != TAIL_SPECIFIED)
      bench_error($sformatf("tail: %0d cycles from the last dot product to the first merge read request with no stall, T_TAIL is %0d",
                            cycles, TAIL_SPECIFIED));
  endfunction

  // stall: a window cycle with the core in reset, or with the merge list ready while the merge engine is still running or finished.
  // No port handshake lies on this path, since act_rd_valid is raised whatever act_rd_ready does.
  always @(negedge clk) begin
    if (edge_ns >= 0.0)
      period_ns = $realtime - edge_ns;
    edge_ns = $realtime;

    if (rst !== 1'b0) begin
      stall_ns = $realtime;
      phase = WAIT_CLEAR;
    end
    else begin
      case (phase)
        WAIT_CLEAR: begin
          if (list_ready === 1'b0)
            phase = WAIT_LIST;
        end
        WAIT_LIST: begin
          if (list_ready === 1'b1) begin
            if (start !== 1'b1) begin
              if (running === 1'b1 || finished === 1'b1)
                stall_ns = $realtime;
              else if (last_product_ns > stall_ns && ($realtime - last_product_ns) / period_ns > TAIL_LIMIT + 0.5) begin
                bench_error($sformatf("tail: merge list ready and no merge start within %0d cycles of the last dot product", TAIL_LIMIT));
                phase = WAIT_CLEAR;
              end
            end
            else if (pair_count == 7'd0)
              phase = WAIT_CLEAR;
            else if (last_product_ns < 0.0) begin
              bench_error("tail: merge list ready with no dot product seen");
              phase = WAIT_CLEAR;
            end
            else begin
              product_ns = last_product_ns;
              phase = WAIT_REQUEST;
            end
          end
        end
        default: begin
          elapsed = $rtoi(($realtime - product_ns) / period_ns + 0.5);
          if (act_rd_valid === 1'b1) begin
            judge(elapsed);
            phase = WAIT_CLEAR;
          end
          else if (elapsed > TAIL_LIMIT) begin
            bench_error($sformatf("tail: no merge read request within %0d cycles of the last dot product", TAIL_LIMIT));
            phase = WAIT_CLEAR;
          end
        end
      endcase
    end
  end

endmodule
