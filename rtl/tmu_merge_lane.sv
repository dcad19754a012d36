module tmu_merge_lane (
  input  logic        clk,
  input  logic [31:0] read_data,
  input  logic [14:0] weight,
  input  logic        product_hold,
  input  logic        result_load,
  output logic [31:0] write_data
);

  // weight copy, loaded with the operands
  logic [14:0] lane_weight;

  always_ff @(posedge clk) begin
    lane_weight <= weight;
  end

  for (genvar e = 0; e < 2; e++) begin : g_element
    logic [15:0] operand;
    logic [15:0] product;
    logic        product_invalid;
    logic [15:0] held;
    logic        held_invalid;
    logic [15:0] sum;

    always_ff @(posedge clk) begin
      operand <= read_data[16 * e +: 16];
    end

    tmu_bf16_mul u_mul (
      .clk     (clk),
      .operand (operand),
      .weight  (lane_weight),
      .product (product),
      .invalid (product_invalid)
    );

    // A product waits for the B product of the same element
    always_ff @(posedge clk) begin
      if (product_hold) begin
        held <= product;
        held_invalid <= product_invalid;
      end
    end

    tmu_bf16_add u_add (
      .clk     (clk),
      .left    (held),
      .right   (product),
      .invalid (held_invalid | product_invalid),
      .sum     (sum)
    );

    always_ff @(posedge clk) begin
      if (result_load) begin
        write_data[16 * e +: 16] <= sum;
      end
    end
  end

endmodule
