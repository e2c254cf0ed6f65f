// Ramie-OIS top level
module ramie_ois #(
  parameter int LANES  = 2,
  parameter int CHAINS = 24
) (
  input  logic                  clk,
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  reg_rst_n,

  input  logic                  gyro_valid,
  output logic                  gyro_ready,
  input  logic [47:0]           gyro_data,

  input  logic                  hall_valid,
  output logic                  hall_ready,
  input  logic [31:0]           hall_data,

  output logic                  act_valid,
  input  logic                  act_ready,
  output logic [31:0]           act_data,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  line_blank,
  input  logic [12:0]           line_row,
  input  logic                  line_start,
  output logic                  line_ready,
  output logic                  line_identity,

  output logic                  coord_valid,
  output logic                  coord_last,
  output logic [44*LANES-1:0]   coord_data,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  // resets
  logic reset;
  logic reg_reset;
  logic reg_compute_reset;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // compute reset state on the register side
  reset_sync u_reg_compute_reset_sync (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reg_compute_reset)
  );

  // root clock gates
  logic enable_control;
  logic enable_residual;
  logic enable_grid;
  logic enable_remap;
  logic clk_control;
  logic clk_residual;
  logic clk_grid;
  logic clk_remap;

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (enable_control),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  clock_gate u_gate_residual (
    .clk         (clk),
    .enable      (enable_residual),
    .test_enable (scan_en),
    .gated_clk   (clk_residual)
  );

  clock_gate u_gate_grid (
    .clk         (clk),
    .enable      (enable_grid),
    .test_enable (scan_en),
    .gated_clk   (clk_grid)
  );

  clock_gate u_gate_remap (
    .clk         (clk),
    .enable      (enable_remap),
    .test_enable (scan_en),
    .gated_clk   (clk_remap)
  );

  // register port and map
  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        request_seen;
  logic        regport_active;

  regport u_regport (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .reg_compute_reset (reg_compute_reset),
    .clk               (clk),
    .clk_control       (clk_control),
    .reset             (reset),
    .request_seen      (request_seen),
    .regport_active    (regport_active),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  logic         servo_enable;
  logic [47:0]  gyro_offset;
  logic [11:0]  leak_shift;
  logic [15:0]  target_gain_x;
  logic [15:0]  target_gain_y;
  logic [539:0] coef;
  logic [31:0]  exposure_delay;
  logic [15:0]  lens_gain_x;
  logic [15:0]  lens_gain_y;
  logic [15:0]  angle_gain_x;
  logic [15:0]  angle_gain_y;
  logic [15:0]  roll_gain;
  logic [12:0]  center_x;
  logic [12:0]  center_y;
  logic [13:0]  row_width;
  logic [8:0]   step_x;
  logic [23:0]  inv_step_x;
  logic [23:0]  inv_step_y;
  logic [17:0]  recip_x;

  logic         mesh_req;
  logic         mesh_we;
  logic [4:0]   mesh_row;
  logic [5:0]   mesh_col;
  logic [31:0]  mesh_wdata;
  logic         mesh_ack;
  logic [31:0]  mesh_rdata;

  logic         servo_busy;
  logic         servo_clamped;
  logic [20:0]  angle_0;
  logic [20:0]  angle_1;
  logic [20:0]  angle_2;
  logic [15:0]  lens_x;
  logic [15:0]  lens_y;
  logic [9:0]   log_count;
  logic [8:0]   log_next;

  logic         status_line_ready;
  logic         status_preparing;
  logic         status_streaming;
  logic         event_blank_overrun;
  logic         event_start_overrun;
  logic         event_row_started;
  logic         event_identity_row;
  logic         event_next;
  logic         regfile_active;

  regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk                 (clk_control),
    .reset               (reset),
    .regfile_active      (regfile_active),
    .access_valid        (access_valid),
    .access_we           (access_we),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .servo_enable        (servo_enable),
    .gyro_offset         (gyro_offset),
    .leak_shift          (leak_shift),
    .target_gain_x       (target_gain_x),
    .target_gain_y       (target_gain_y),
    .coef                (coef),
    .exposure_delay      (exposure_delay),
    .lens_gain_x         (lens_gain_x),
    .lens_gain_y         (lens_gain_y),
    .angle_gain_x        (angle_gain_x),
    .angle_gain_y        (angle_gain_y),
    .roll_gain           (roll_gain),
    .center_x            (center_x),
    .center_y            (center_y),
    .row_width           (row_width),
    .step_x              (step_x),
    .inv_step_x          (inv_step_x),
    .inv_step_y          (inv_step_y),
    .recip_x             (recip_x),
    .mesh_req            (mesh_req),
    .mesh_we             (mesh_we),
    .mesh_row            (mesh_row),
    .mesh_col            (mesh_col),
    .mesh_wdata          (mesh_wdata),
    .mesh_ack            (mesh_ack),
    .mesh_rdata          (mesh_rdata),
    .servo_busy          (servo_busy),
    .servo_clamped       (servo_clamped),
    .angle_0             (angle_0),
    .angle_1             (angle_1),
    .angle_2             (angle_2),
    .lens_x              (lens_x),
    .lens_y              (lens_y),
    .log_count           (log_count),
    .status_line_ready   (status_line_ready),
    .status_preparing    (status_preparing),
    .status_streaming    (status_streaming),
    .event_blank_overrun (event_blank_overrun),
    .event_start_overrun (event_start_overrun),
    .event_row_started   (event_row_started),
    .event_identity_row  (event_identity_row)
  );

  logic [31:0] ts;

  timebase u_timebase (
    .clk   (clk),
    .reset (reset),
    .ts    (ts)
  );

  // servo and position log
  logic         log_write;
  logic [127:0] log_entry;
  logic         servo_active;
  logic         logger_active;

  servo u_servo (
    .clk           (clk_control),
    .reset         (reset),
    .control_on    (enable_control),
    .servo_active  (servo_active),
    .gyro_valid    (gyro_valid),
    .gyro_ready    (gyro_ready),
    .gyro_data     (gyro_data),
    .hall_valid    (hall_valid),
    .hall_ready    (hall_ready),
    .hall_data     (hall_data),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .servo_enable  (servo_enable),
    .gyro_offset   (gyro_offset),
    .leak_shift    (leak_shift),
    .target_gain_x (target_gain_x),
    .target_gain_y (target_gain_y),
    .coef          (coef),
    .ts            (ts),
    .servo_busy    (servo_busy),
    .angle_0       (angle_0),
    .angle_1       (angle_1),
    .angle_2       (angle_2),
    .lens_x        (lens_x),
    .lens_y        (lens_y),
    .log_write     (log_write),
    .log_entry     (log_entry),
    .result_clamped (servo_clamped)
  );

  logic         log_read_req;
  logic [8:0]   log_read_index;
  logic         log_read_valid;
  logic [127:0] log_read_data0;
  logic [127:0] log_read_data1;

  logger u_logger (
    .clk            (clk_control),
    .reset          (reset),
    .logger_active  (logger_active),
    .log_write      (log_write),
    .log_entry      (log_entry),
    .log_count      (log_count),
    .log_next       (log_next),
    .log_read_req   (log_read_req),
    .log_read_index (log_read_index),
    .log_read_valid (log_read_valid),
    .log_read_data0 (log_read_data0),
    .log_read_data1 (log_read_data1)
  );

  // line sequencing and preparation handshakes
  logic         prep_req;
  logic [31:0]  blank_ts;
  logic [12:0]  blank_row;
  logic [9:0]   blank_log_count;
  logic [8:0]   blank_log_next;
  logic         residual_done;
  logic         grid_done;
  logic         write_half;

  logic [21:0]  row_term_x;
  logic [21:0]  row_term_y;
  logic [15:0]  row_sin;
  logic [15:0]  row_cos;
  logic [12:0]  row_index;
  logic [12:0]  row_center_x;
  logic [13:0]  row_width_copy;
  logic [8:0]   row_step_x;
  logic [17:0]  row_recip_x;

  logic [4:0]   grid_row;
  logic [16:0]  grid_fv;
  logic [7:0]   grid_col_offset;
  logic [15:0]  grid_fu;

  residual u_residual (
    .clk             (clk_residual),
    .reset           (reset),
    .prep_req        (prep_req),
    .blank_ts        (blank_ts),
    .blank_row       (blank_row),
    .blank_log_count (blank_log_count),
    .blank_log_next  (blank_log_next),
    .exposure_delay  (exposure_delay),
    .lens_gain_x     (lens_gain_x),
    .lens_gain_y     (lens_gain_y),
    .angle_gain_x    (angle_gain_x),
    .angle_gain_y    (angle_gain_y),
    .roll_gain       (roll_gain),
    .center_x        (center_x),
    .center_y        (center_y),
    .row_width       (row_width),
    .step_x          (step_x),
    .inv_step_x      (inv_step_x),
    .inv_step_y      (inv_step_y),
    .recip_x         (recip_x),
    .log_read_req    (log_read_req),
    .log_read_index  (log_read_index),
    .log_read_valid  (log_read_valid),
    .log_read_data0  (log_read_data0),
    .log_read_data1  (log_read_data1),
    .residual_done   (residual_done),
    .row_term_x      (row_term_x),
    .row_term_y      (row_term_y),
    .row_sin         (row_sin),
    .row_cos         (row_cos),
    .row_index       (row_index),
    .row_center_x    (row_center_x),
    .row_width_copy  (row_width_copy),
    .row_step_x      (row_step_x),
    .row_recip_x     (row_recip_x),
    .grid_row        (grid_row),
    .grid_fv         (grid_fv),
    .grid_col_offset (grid_col_offset),
    .grid_fu         (grid_fu)
  );

  logic        warp_write;
  logic [5:0]  warp_write_addr;
  logic [63:0] warp_write_data;
  logic        warp_read;
  logic [5:0]  warp_read_addr;
  logic [63:0] warp_read_data;

  grid u_grid (
    .clk             (clk_grid),
    .reset           (reset),
    .residual_done   (residual_done),
    .grid_done       (grid_done),
    .grid_row        (grid_row),
    .grid_fv         (grid_fv),
    .grid_col_offset (grid_col_offset),
    .grid_fu         (grid_fu),
    .write_half      (write_half),
    .mesh_req        (mesh_req),
    .mesh_we         (mesh_we),
    .mesh_row        (mesh_row),
    .mesh_col        (mesh_col),
    .mesh_wdata      (mesh_wdata),
    .mesh_ack        (mesh_ack),
    .mesh_rdata      (mesh_rdata),
    .warp_write      (warp_write),
    .warp_write_addr (warp_write_addr),
    .warp_write_data (warp_write_data)
  );

  ram_warp u_ram_warp (
    .write_clk  (clk_grid),
    .write      (warp_write),
    .write_addr (warp_write_addr),
    .write_data (warp_write_data),
    .read_clk   (clk_remap),
    .read       (warp_read),
    .read_addr  (warp_read_addr),
    .read_data  (warp_read_data)
  );

  lineseq #(
    .LANES (LANES)
  ) u_lineseq (
    .clk                 (clk),
    .clk_remap           (clk_remap),
    .reset               (reset),
    .line_blank          (line_blank),
    .line_row            (line_row),
    .line_start          (line_start),
    .line_ready          (line_ready),
    .line_identity       (line_identity),
    .coord_valid         (coord_valid),
    .coord_last          (coord_last),
    .coord_data          (coord_data),
    .ts                  (ts),
    .log_count           (log_count),
    .log_next            (log_next),
    .row_width           (row_width),
    .enable_residual     (enable_residual),
    .enable_grid         (enable_grid),
    .enable_remap        (enable_remap),
    .prep_req            (prep_req),
    .blank_ts            (blank_ts),
    .blank_row           (blank_row),
    .blank_log_count     (blank_log_count),
    .blank_log_next      (blank_log_next),
    .residual_done       (residual_done),
    .grid_done           (grid_done),
    .mesh_req            (mesh_req),
    .mesh_ack            (mesh_ack),
    .write_half          (write_half),
    .row_term_x          (row_term_x),
    .row_term_y          (row_term_y),
    .row_sin             (row_sin),
    .row_cos             (row_cos),
    .row_index           (row_index),
    .row_center_x        (row_center_x),
    .row_width_copy      (row_width_copy),
    .row_step_x          (row_step_x),
    .row_recip_x         (row_recip_x),
    .warp_read           (warp_read),
    .warp_read_addr      (warp_read_addr),
    .warp_read_data      (warp_read_data),
    .status_line_ready   (status_line_ready),
    .status_preparing    (status_preparing),
    .status_streaming    (status_streaming),
    .event_blank_overrun (event_blank_overrun),
    .event_start_overrun (event_start_overrun),
    .event_row_started   (event_row_started),
    .event_identity_row  (event_identity_row),
    .event_next          (event_next)
  );

  control_wake u_control_wake (
    .clk            (clk),
    .reset          (reset),
    .gyro_valid     (gyro_valid),
    .hall_valid     (hall_valid),
    .request_seen   (request_seen),
    .log_read_req   (log_read_req),
    .event_next     (event_next),
    .servo_active   (servo_active),
    .logger_active  (logger_active),
    .regfile_active (regfile_active),
    .regport_active (regport_active),
    .enable_control (enable_control)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
