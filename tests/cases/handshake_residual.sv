// Residual unit side of the preparation handshake, on the unit's own clock
module handshake_residual (
  input  logic         clk,
  input  logic         reset,
  input  logic         prep_req,
  input  logic [31:0]  blank_ts,
  input  logic [12:0]  blank_row,
  input  logic [9:0]   blank_log_count,
  input  logic [8:0]   blank_log_next,
  input  logic [31:0]  exposure_delay,
  input  logic [15:0]  lens_gain_x,
  input  logic [15:0]  lens_gain_y,
  input  logic [15:0]  angle_gain_x,
  input  logic [15:0]  angle_gain_y,
  input  logic [15:0]  roll_gain,
  input  logic [12:0]  center_x,
  input  logic [12:0]  center_y,
  input  logic [13:0]  row_width,
  input  logic [8:0]   step_x,
  input  logic [23:0]  inv_step_x,
  input  logic [23:0]  inv_step_y,
  input  logic [17:0]  recip_x,
  input  logic         log_read_valid,
  input  logic [127:0] log_read_data0,
  input  logic [127:0] log_read_data1,
  output logic         bad
);

  logic        log_read_req;
  logic [8:0]  log_read_index;
  logic        residual_done;
  logic [21:0] row_term_x;
  logic [21:0] row_term_y;
  logic [15:0] row_sin;
  logic [15:0] row_cos;
  logic [12:0] row_index;
  logic [12:0] row_center_x;
  logic [13:0] row_width_copy;
  logic [8:0]  row_step_x;
  logic [17:0] row_recip_x;
  logic [4:0]  grid_row;
  logic [16:0] grid_fv;
  logic [7:0]  grid_col_offset;
  logic [15:0] grid_fu;

  residual u_residual (.*);

  // one and two edges back
  logic past_reset;
  logic past2_reset;
  logic past_prep_req;
  logic past_residual_done;

  always_ff @(posedge clk) begin
    past_reset         <= reset;
    past2_reset        <= past_reset;
    past_prep_req      <= prep_req;
    past_residual_done <= residual_done;
  end

  // done moves only to the request, and to zero after a reset
  wire guarantee = past2_reset ? !residual_done
                               : residual_done == past_residual_done || residual_done == past_prep_req;

  wire lemma_reset = u_residual.reset_local == past_reset;

  assign bad = !(guarantee && lemma_reset);

endmodule
