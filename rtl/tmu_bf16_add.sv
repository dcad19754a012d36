module tmu_bf16_add (
  input  logic        clk,
  input  logic [15:0] left,
  input  logic [15:0] right,
  input  logic        invalid,
  output logic [15:0] sum
);

  logic        swap;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [7:0]  exponent_difference;

  logic        order_sign;
  logic [7:0]  order_exponent;
  logic [6:0]  order_large;
  logic [7:0]  order_small;
  logic [3:0]  order_distance;
  logic        order_subtract;
  logic        order_zero;
  logic        order_zero_sign;
  logic        order_invalid;

  logic [21:0] shifted;
  logic [10:0] aligned;
  logic [11:0] addend;

  logic        total_sign;
  logic [7:0]  total_exponent;
  logic [11:0] total;
  logic        total_zero;
  logic        total_zero_sign;
  logic        total_invalid;

  logic [3:0]  leading;
  logic [9:0]  normalized;

  logic        norm_sign;
  logic [8:0]  norm_exponent;
  logic [6:0]  norm_fraction;
  logic        norm_guard;
  logic        norm_sticky;
  logic        norm_cancel;
  logic        norm_zero;
  logic        norm_zero_sign;
  logic        norm_invalid;

  logic        round_up;
  logic [7:0]  rounded;
  logic [8:0]  final_exponent;

  // order by magnitude
  assign swap = right[14:0] > left[14:0];
  assign larger = swap ? right : left;
  assign smaller = swap ? left : right;
  assign exponent_difference = larger[14:7] - smaller[14:7];

  always_ff @(posedge clk) begin
    order_sign <= larger[15];
    order_exponent <= larger[14:7];
    order_large <= larger[6:0];
    order_small <= (smaller[14:7] == 8'd0) ? 8'd0 : {1'b1, smaller[6:0]};
    order_distance <= (exponent_difference > 8'd11) ? 4'd11 : exponent_difference[3:0];
    order_subtract <= larger[15] ^ smaller[15];
    order_zero <= larger[14:7] == 8'd0;
    order_zero_sign <= left[15] & right[15];
    order_invalid <= invalid;
  end

  // align with guard, round and sticky bits, then add
  assign shifted = {order_small, 14'd0} >> order_distance;
  assign aligned = {shifted[21:12], shifted[11] | (|shifted[10:0])};
  assign addend = {1'b0, aligned};

  // hidden bit of the larger operand restored
  always_ff @(posedge clk) begin
    total_sign <= order_sign;
    total_exponent <= order_exponent;
    if (order_subtract) begin
      total <= {2'b01, order_large, 3'd0} - addend;
    end else begin
      total <= {2'b01, order_large, 3'd0} + addend;
    end
    total_zero <= order_zero;
    total_zero_sign <= order_zero_sign;
    total_invalid <= order_invalid;
  end

  // normalize
  always_comb begin
    leading = 4'd11;
    for (int k = 0; k < 11; k++) begin
      if (total[k]) begin
        leading = 4'(10 - k);
      end
    end
  end

  assign normalized = total[9:0] << leading;

  always_ff @(posedge clk) begin
    norm_sign <= total_sign;
    if (total[11]) begin
      norm_exponent <= {1'b0, total_exponent} + 9'd33;
      norm_fraction <= total[10:4];
      norm_guard <= total[3];
      norm_sticky <= |total[2:0];
    end else begin
      norm_exponent <= {1'b0, total_exponent} + 9'd32 - {5'd0, leading};
      norm_fraction <= normalized[9:3];
      norm_guard <= normalized[2];
      norm_sticky <= |normalized[1:0];
    end
    norm_cancel <= total == 12'd0;
    norm_zero <= total_zero;
    norm_zero_sign <= total_zero_sign;
    norm_invalid <= total_invalid;
  end

  // round to nearest even and pack, exponent offset by 32
  assign round_up = norm_guard & (norm_sticky | norm_fraction[0]);
  assign rounded = {1'b0, norm_fraction} + {7'd0, round_up};
  assign final_exponent = norm_exponent + {8'd0, rounded[7]};

  always_comb begin
    if (norm_invalid) begin
      sum = 16'h7fc0;
    end else if (norm_zero) begin
      sum = {norm_zero_sign, 15'd0};
    end else if (norm_cancel) begin
      sum = 16'h0000;
    end else if (final_exponent <= 9'd32) begin
      sum = {norm_sign, 15'd0};
    end else if (final_exponent >= 9'd287) begin
      sum = {norm_sign, 8'hff, 7'd0};
    end else begin
      sum = {norm_sign, final_exponent[7:0] - 8'd32, rounded[6:0]};
    end
  end

endmodule
