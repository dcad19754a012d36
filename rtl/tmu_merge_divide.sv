module tmu_merge_divide (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] size_a,
  input  logic [15:0] size_b,
  output logic        busy,
  output logic [11:0] code_a,
  output logic [11:0] code_b
);

  logic [3:0]       step;
  logic [16:0]      divisor;
  logic [4:0]       divisor_zeros;
  logic [1:0][16:0] numerator;
  logic [1:0]       empty;
  logic [1:0][4:0]  numerator_zeros;
  logic [1:0][4:0]  shift;
  logic [1:0][16:0] aligned;
  logic [1:0][17:0] remainder;
  logic [1:0][17:0] doubled;
  logic [1:0][17:0] difference;
  logic [1:0][17:0] aligned_difference;
  logic [1:0][17:0] twice_difference;
  logic [1:0][6:0]  quotient;
  logic [1:0][11:0] code;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
      busy <= 1'b0;
    end else if (start) begin
      step <= 4'd1;
      busy <= 1'b1;
    end else if (step == 4'd10) begin
      step <= 4'd0;
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  // stage clocks
  logic operand_load;
  logic operand_clk;
  logic shift_load;
  logic shift_clk;
  logic aligned_load;
  logic aligned_clk;
  logic quotient_load;
  logic quotient_clk;

  assign operand_load = start;
  assign shift_load = (step == 4'd1) | (step == 4'd3);
  assign aligned_load = step == 4'd2;
  assign quotient_load = step >= 4'd3;

  tmu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  tmu_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  tmu_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_load),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  tmu_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (quotient_load),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor <= {1'b0, size_a} + {1'b0, size_b};
  end

  always_comb begin
    divisor_zeros = 5'd17;
    for (int k = 0; k < 17; k++) begin
      if (divisor[k]) begin
        divisor_zeros = 5'(16 - k);
      end
    end
  end

  // steps 1 to 3 normalize, steps 4 to 10 give one fraction bit each
  for (genvar w = 0; w < 2; w++) begin : g_weight
    always_comb begin
      numerator_zeros[w] = 5'd17;
      for (int k = 0; k < 17; k++) begin
        if (numerator[w][k]) begin
          numerator_zeros[w] = 5'(16 - k);
        end
      end
    end

    assign aligned_difference[w] = {1'b0, aligned[w]} - {1'b0, divisor};
    assign twice_difference[w] = {aligned[w], 1'b0} - {1'b0, divisor};
    assign doubled[w] = {remainder[w][16:0], 1'b0};
    assign difference[w] = doubled[w] - {1'b0, divisor};

    always_ff @(posedge operand_clk) begin
      numerator[w] <= {1'b0, (w == 0) ? size_a : size_b};
      empty[w] <= ((w == 0) ? size_a : size_b) == 16'd0;
    end

    always_ff @(posedge shift_clk) begin
      if (step == 4'd1) begin
        shift[w] <= numerator_zeros[w] - divisor_zeros;
      end
      if ((step == 4'd3) & aligned_difference[w][17]) begin
        shift[w] <= shift[w] + 5'd1;
      end
    end

    always_ff @(posedge aligned_clk) begin
      aligned[w] <= numerator[w] << shift[w];
    end

    always_ff @(posedge quotient_clk) begin
      if (step == 4'd3) begin
        quotient[w] <= 7'd0;
        if (aligned_difference[w][17]) begin
          remainder[w] <= twice_difference[w];
        end else begin
          remainder[w] <= aligned_difference[w];
        end
      end
      if (step >= 4'd4) begin
        quotient[w] <= {quotient[w][5:0], ~difference[w][17]};
        if (~difference[w][17]) begin
          remainder[w] <= difference[w];
        end else begin
          remainder[w] <= doubled[w];
        end
      end
    end

    // truncated weight without its constant bits, exponent 96 + (31 - shift)
    assign code[w] = empty[w] ? 12'h000 : {5'd31 - shift[w], quotient[w]};
  end

  assign code_a = code[0];
  assign code_b = code[1];

endmodule
