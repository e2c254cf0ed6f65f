// Remap lane for pixel LANES * k + LANE of every beat
//
// The lane interpolates the beat's warp-line entry at the pixel's fraction, adds the row's shift and rotation
// terms and rounds the sum to a signed 16.6 coordinate, or sends the pixel unchanged on an identity row. Every
// product is split into three partial products on 6-bit slices of the fraction or of the sine and cosine, and
// the slices are registered before they are summed. The rotation runs two stages ahead of the lerp, so that
// one four-row sum adds the rotated row term, the lerp start, both rounding constants and the lerp product.
module remap_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        row_load,
  input  logic        row_identity,
  input  logic [12:0] row_index,
  input  logic [21:0] row_term_x,
  input  logic [21:0] row_term_y,
  input  logic [15:0] row_sin,
  input  logic [15:0] row_cos,
  input  logic [12:0] row_center_x,
  input  logic [17:0] row_recip_x,

  input  logic        offset_load,
  input  logic [13:0] offset_pixel,
  input  logic        warp_load,
  input  logic [63:0] warp_data,
  input  logic [24:0] warp_fraction,
  input  logic        operand_load,
  input  logic        product_load,
  input  logic        sum_load,
  input  logic        coord_load,
  input  logic [13:0] coord_pixel,
  output logic [43:0] coord
);

  // row copies
  logic               identity;
  logic [12:0]        identity_row;
  logic signed [21:0] term_x;
  logic signed [21:0] term_y;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [14:0] center;
  logic [20:0]        bias;

  always_ff @(posedge clk)
    if (row_load) begin
      identity     <= row_identity;
      identity_row <= row_index;
      term_x       <= row_term_x;
      term_y       <= row_term_y;
      sine         <= row_sin;
      cosine       <= row_cos;
      center       <= 15'(row_center_x) - 15'(LANE);
      bias         <= 21'(LANE) * 21'(row_recip_x) + 21'd128;
    end

  // pixel offset from the centre
  logic signed [14:0] offset;

  always_ff @(posedge clk)
    if (offset_load)
      offset <= 15'(offset_pixel) - center;

  // warp entry, fraction and rotation partial products
  logic [63:0]        entry;
  logic [16:0]        fraction_raw;
  logic signed [20:0] turn_low_x;
  logic signed [20:0] turn_low_y;
  logic signed [20:0] turn_mid_x;
  logic signed [20:0] turn_mid_y;
  logic signed [18:0] turn_high_x;
  logic signed [18:0] turn_high_y;

  always_ff @(posedge clk)
    if (warp_load) begin
      entry        <= warp_data;
      fraction_raw <= 17'((warp_fraction + 25'(bias)) >> 8);
      turn_low_x   <= offset * $signed({1'b0, cosine[5:0]});
      turn_low_y   <= offset * $signed({1'b0, sine[5:0]});
      turn_mid_x   <= offset * $signed({1'b0, cosine[11:6]});
      turn_mid_y   <= offset * $signed({1'b0, sine[11:6]});
      turn_high_x  <= offset * $signed(cosine[15:12]);
      turn_high_y  <= offset * $signed(sine[15:12]);
    end

  // lerp operands and rotated row term
  // {term, 9'h100} is term * 2^9 + 2^8, the rounding constant of the rotation.
  logic signed [15:0] node_x;
  logic signed [15:0] node_y;
  logic signed [15:0] next_x;
  logic signed [15:0] next_y;

  assign node_x = entry[15:0];
  assign node_y = entry[31:16];
  assign next_x = entry[47:32];
  assign next_y = entry[63:48];

  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic [16:0]        fraction;
  logic signed [22:0] base_x;
  logic signed [22:0] base_y;

  always_ff @(posedge clk)
    if (operand_load) begin
      start_x  <= node_x;
      start_y  <= node_y;
      delta_x  <= 17'(next_x) - 17'(node_x);
      delta_y  <= 17'(next_y) - 17'(node_y);
      fraction <= (fraction_raw > 17'd65536) ? 17'd65536 : fraction_raw;
      base_x   <= 23'((32'($signed({term_x, 9'h100})) + 32'(turn_low_x) + (32'(turn_mid_x) <<< 6)
                       + (32'(turn_high_x) <<< 12)) >>> 9);
      base_y   <= 23'((32'($signed({term_y, 9'h100})) + 32'(turn_low_y) + (32'(turn_mid_y) <<< 6)
                       + (32'(turn_high_y) <<< 12)) >>> 9);
    end

  // lerp partial products
  // The lead term base * 4 + start + 2 is the sum's row of weight 2^16, so that base * 2^18 + 2^17 + start * 2^16
  // needs one row only.
  logic signed [22:0] warp_low_x;
  logic signed [22:0] warp_low_y;
  logic signed [22:0] warp_mid_x;
  logic signed [22:0] warp_mid_y;
  logic signed [21:0] warp_high_x;
  logic signed [21:0] warp_high_y;
  logic signed [25:0] lead_x;
  logic signed [25:0] lead_y;

  always_ff @(posedge clk)
    if (product_load) begin
      warp_low_x  <= delta_x * $signed({1'b0, fraction[5:0]});
      warp_low_y  <= delta_y * $signed({1'b0, fraction[5:0]});
      warp_mid_x  <= delta_x * $signed({1'b0, fraction[11:6]});
      warp_mid_y  <= delta_y * $signed({1'b0, fraction[11:6]});
      warp_high_x <= delta_x * $signed({1'b0, fraction[16:12]});
      warp_high_y <= delta_y * $signed({1'b0, fraction[16:12]});
      lead_x      <= (26'(base_x) <<< 2) + 26'(start_x) + 26'sd2;
      lead_y      <= (26'(base_y) <<< 2) + 26'(start_y) + 26'sd2;
    end

  // coordinate sum
  // lead * 2^16 + 2^15 + delta * fraction, shifted down by 18, is the rotated row term plus the rounded quarter
  // of the interpolated displacement. The 2^15 fills a zero bit of the lead row.
  logic signed [23:0] sum_x;
  logic signed [23:0] sum_y;

  always_ff @(posedge clk)
    if (sum_load) begin
      sum_x <= 24'((42'($signed({lead_x, 1'b1, 15'd0})) + 42'(warp_low_x) + (42'(warp_mid_x) <<< 6)
                    + (42'(warp_high_x) <<< 12)) >>> 18);
      sum_y <= 24'((42'($signed({lead_y, 1'b1, 15'd0})) + 42'(warp_low_y) + (42'(warp_mid_y) <<< 6)
                    + (42'(warp_high_y) <<< 12)) >>> 18);
    end

  // saturation and identity rows
  function automatic logic [21:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd2097151)
      return 22'h1FFFFF;
    else if (value < -24'sd2097152)
      return 22'h200000;
    else
      return value[21:0];
  endfunction

  logic [13:0]        pixel;
  logic [21:0]        identity_x;
  logic [21:0]        identity_y;

  assign pixel      = coord_pixel + 14'(LANE);
  assign identity_x = {2'b00, pixel, 6'b000000};
  assign identity_y = {3'b000, identity_row, 6'b000000};

  always_ff @(posedge clk)
    if (reset)
      coord <= '0;
    else if (coord_load)
      coord <= identity ? {identity_y, identity_x} : {saturate(sum_y), saturate(sum_x)};

endmodule
