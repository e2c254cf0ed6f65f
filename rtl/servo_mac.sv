// Shared multiply-accumulate of the servo
// One term enters per cycle into the operand registers. Its product is formed in two
// stages, with the partial products of three sample slices registered between them,
// and is then added to the 40-bit accumulator in a stage of its own. The last term of a
// sum leaves in the following cycle, rounded and saturated to a 16-bit sample, with its tag
// and a flag for a clamped result.
module servo_mac (
  input  logic               clk,
  input  logic               reset,
  input  logic               issue_valid,
  input  logic               issue_clear,
  input  logic               issue_last,
  input  logic               issue_target,
  input  logic [2:0]         issue_tag,
  input  logic signed [20:0] issue_coef,
  input  logic signed [15:0] issue_sample,
  output logic               result_valid,
  output logic               result_target,
  output logic [2:0]         result_tag,
  output logic signed [15:0] result,
  output logic               result_clamped
);

  // Operand registers
  logic               operand_valid;
  logic               operand_clear;
  logic               operand_last;
  logic               operand_target;
  logic [2:0]         operand_tag;
  logic signed [20:0] operand_coef;
  logic signed [15:0] operand_sample;

  always_ff @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      operand_clear <= issue_clear;
      operand_last <= issue_last;
      operand_target <= issue_target;
      operand_tag <= issue_tag;
      operand_coef <= issue_coef;
      operand_sample <= issue_sample;
    end
  end

  // Partial products
  // The sample is cut into two unsigned slices and a signed top slice, so that each
  // partial product has at most six rows.
  logic               partial_valid;
  logic               partial_clear;
  logic               partial_last;
  logic               partial_target;
  logic [2:0]         partial_tag;
  logic signed [26:0] partial_low;
  logic signed [25:0] partial_middle;
  logic signed [25:0] partial_high;

  always_ff @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_clear <= operand_clear;
      partial_last <= operand_last;
      partial_target <= operand_target;
      partial_tag <= operand_tag;
      partial_low <= operand_coef * $signed({1'b0, operand_sample[5:0]});
      partial_middle <= operand_coef * $signed({1'b0, operand_sample[10:6]});
      partial_high <= operand_coef * $signed(operand_sample[15:11]);
    end
  end

  // Full product
  logic               product_valid;
  logic               product_clear;
  logic               product_last;
  logic               product_target;
  logic [2:0]         product_tag;
  logic signed [36:0] product;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_clear <= partial_clear;
      product_last <= partial_last;
      product_target <= partial_target;
      product_tag <= partial_tag;
      product <= (37'(partial_high) <<< 11) + (37'(partial_middle) <<< 6) + 37'(partial_low);
    end
  end

  // Accumulate and saturate
  logic               sum_valid;
  logic               sum_last;
  logic               sum_target;
  logic [2:0]         sum_tag;
  logic signed [39:0] sum;
  logic signed [40:0] sum_next;
  logic signed [39:0] sum_saturated;

  assign sum_next = 41'(product_clear ? 40'sd0 : sum) + 41'(product);
  assign sum_saturated = (sum_next[40] != sum_next[39]) ? {sum_next[40], {39{!sum_next[40]}}} : sum_next[39:0];

  always_ff @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_last <= product_last;
      sum_target <= product_target;
      sum_tag <= product_tag;
      sum <= sum_saturated;
    end
  end

  // Round and saturate
  // A gain product is scaled by 2^-12 and a filter sum by 2^-16, both rounded half up.
  logic signed [27:0] scaled;
  logic               round_bit;
  logic signed [28:0] rounded;

  assign scaled = sum_target ? sum[39:12] : 28'($signed(sum[39:16]));
  assign round_bit = sum_target ? sum[11] : sum[15];
  assign rounded = 29'(scaled) + 29'(round_bit);

  assign result = (rounded > 29'sd32767) ? 16'sd32767
                : (rounded < -29'sd32768) ? -16'sd32768
                : rounded[15:0];

  assign result_clamped = sum_valid & sum_last & (rounded > 29'sd32767 || rounded < -29'sd32768);

  assign result_valid = sum_valid & sum_last;
  assign result_target = sum_target;
  assign result_tag = sum_tag;

endmodule
