// Pipelined blend a + (((b - a) * f + 2^15) >>> 16), final add left to the caller's register
module grid_lerp (
  input  logic        clk,
  input  logic        load_difference,
  input  logic        load_product,
  input  logic        load_sum,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [16:0] fraction,
  output logic [15:0] result
);

  logic signed [16:0] difference;
  logic [15:0]        base;
  logic [16:0]        fraction_held;
  logic signed [22:0] product_0;
  logic signed [22:0] product_1;
  logic signed [21:0] product_2;
  logic [15:0]        base_product;
  logic signed [28:0] sum_low;
  logic [31:0]        sum_high;

  // difference
  always_ff @(posedge clk) begin
    if (load_difference) begin
      difference <= $signed({b[15], b}) - $signed({a[15], a});
      base <= a;
      fraction_held <= fraction;
    end
  end

  // products of the fraction's three slices
  always_ff @(posedge clk) begin
    if (load_product) begin
      product_0 <= 23'(difference * $signed({1'b0, fraction_held[5:0]}));
      product_1 <= 23'(difference * $signed({1'b0, fraction_held[11:6]}));
      product_2 <= 22'(difference * $signed({1'b0, fraction_held[16:12]}));
      base_product <= base;
    end
  end

  // The base and the rounding constant join the top slice, so every add has two operands.
  always_ff @(posedge clk) begin
    if (load_sum) begin
      sum_low <= 29'(product_0) + (29'(product_1) <<< 6);
      sum_high <= {base_product, 16'h8000} + (32'(product_2) << 12);
    end
  end

  // Only bits 31 to 16 are kept because the blend always lies between a and b.
  assign result = 16'((32'(sum_low) + sum_high) >> 16);

endmodule
