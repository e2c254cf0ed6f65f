// Two-stage signed multiplier with a rounding addend, shared by the residual sequencer
module residual_multiplier (
  input  logic               clk,
  input  logic signed [21:0] operand_a,
  input  logic signed [24:0] operand_b,
  input  logic        [15:0] rounding,
  output logic signed [46:0] product
);

  logic signed [34:0] low_product;
  logic signed [34:0] high_product;
  logic        [15:0] rounding_delayed;

  // half-width partial products
  always_ff @(posedge clk) begin
    low_product <= operand_a * $signed({1'b0, operand_b[11:0]});
    high_product <= operand_a * $signed(operand_b[24:12]);
    rounding_delayed <= rounding;
  end

  // final sum
  always_ff @(posedge clk) begin
    product <= (47'(high_product) <<< 12) + 47'(low_product) + 47'(rounding_delayed);
  end

endmodule
