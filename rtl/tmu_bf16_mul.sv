module tmu_bf16_mul (
  input  logic        clk,
  input  logic [15:0] operand,
  input  logic [14:0] weight,
  output logic [15:0] product,
  output logic        invalid
);

  logic [7:0]  operand_exponent;
  logic [7:0]  weight_exponent;
  logic [7:0]  operand_significand;
  logic [7:0]  weight_significand;

  logic [15:0] exact;
  logic [8:0]  exponent_sum;
  logic        sign;
  logic        zero;
  logic        special;

  logic        high;
  logic [6:0]  fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [7:0]  rounded;
  logic [9:0]  biased;
  logic        underflow;
  logic [7:0]  exponent;

  // unpack
  assign operand_exponent = operand[14:7];
  assign weight_exponent = weight[14:7];
  assign operand_significand = {1'b1, operand[6:0]};
  assign weight_significand = {1'b1, weight[6:0]};

  // weights lie in [0, 1], so the product keeps the operand sign and never overflows
  always_ff @(posedge clk) begin
    exact <= operand_significand * weight_significand;
    exponent_sum <= {1'b0, operand_exponent} + {1'b0, weight_exponent};
    sign <= operand[15];
    zero <= (operand_exponent == 8'd0) | (weight_exponent == 8'd0);
    special <= operand_exponent == 8'hff;
  end

  // normalize and round to nearest even
  assign high = exact[15];
  assign fraction = high ? exact[14:8] : exact[13:7];
  assign guard = high ? exact[7] : exact[6];
  assign sticky = high ? |exact[6:0] : |exact[5:0];
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + {7'd0, round_up};

  // the sum holds the bias twice, so the packed exponent is biased - 127
  assign biased = {1'b0, exponent_sum} + {9'd0, high} + {9'd0, rounded[7]};
  assign underflow = biased <= 10'd127;
  assign exponent = biased[7:0] - 8'd127;

  // pack
  always_ff @(posedge clk) begin
    if (zero | underflow) begin
      product <= {sign, 15'd0};
    end else begin
      product <= {sign, exponent, rounded[6:0]};
    end
    invalid <= special;
  end

endmodule
