// Register map
//
// The address of an access is decoded in its access_valid cycle and the access is performed
// in the next one, so access_done with the read data comes two cycles after access_valid.
// Servo group writes wait while a Hall computation runs. Mesh accesses are passed to the grid
// unit by toggling mesh_req and complete when mesh_ack follows.
module regfile
  import ramie_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,
  output logic         regfile_active,

  input  logic         access_valid,
  input  logic         access_we,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  output logic         servo_enable,
  output logic [47:0]  gyro_offset,
  output logic [11:0]  leak_shift,
  output logic [15:0]  target_gain_x,
  output logic [15:0]  target_gain_y,
  output logic [539:0] coef,
  output logic [31:0]  exposure_delay,
  output logic [15:0]  lens_gain_x,
  output logic [15:0]  lens_gain_y,
  output logic [15:0]  angle_gain_x,
  output logic [15:0]  angle_gain_y,
  output logic [15:0]  roll_gain,
  output logic [12:0]  center_x,
  output logic [12:0]  center_y,
  output logic [13:0]  row_width,
  output logic [8:0]   step_x,
  output logic [23:0]  inv_step_x,
  output logic [23:0]  inv_step_y,
  output logic [17:0]  recip_x,

  output logic         mesh_req,
  output logic         mesh_we,
  output logic [4:0]   mesh_row,
  output logic [5:0]   mesh_col,
  output logic [31:0]  mesh_wdata,
  input  logic         mesh_ack,
  input  logic [31:0]  mesh_rdata,

  input  logic         servo_busy,
  input  logic         servo_clamped,
  input  logic [20:0]  angle_0,
  input  logic [20:0]  angle_1,
  input  logic [20:0]  angle_2,
  input  logic [15:0]  lens_x,
  input  logic [15:0]  lens_y,
  input  logic [9:0]   log_count,

  input  logic         status_line_ready,
  input  logic         status_preparing,
  input  logic         status_streaming,
  input  logic         event_blank_overrun,
  input  logic         event_start_overrun,
  input  logic         event_row_started,
  input  logic         event_identity_row
);

  logic        reset_local;

  logic [6:0]  index;
  logic        coefficient_address;
  logic        servo_address;
  logic        low_page;
  logic        coefficient_word;
  logic        servo_group;
  logic        mesh_access;

  logic        pending;
  logic        mesh_wait;
  logic        stall;
  logic        perform;
  logic        mesh_issue;
  logic        mesh_complete;
  logic        write;
  logic        write_coefficient;

  logic [8:0]  step_y;
  logic        blank_overrun;
  logic        start_overrun;
  logic        servo_clamp;
  logic        servo_saturated;
  logic [15:0] row_count;
  logic [15:0] identity_count;

  logic [269:0] coefficient_axis;
  logic [17:0]  coefficient_read;
  logic [31:0] register_word;

  always_ff @(posedge clk)
    reset_local <= reset;

  // Address decode, registered in the access_valid cycle
  assign index = access_addr[6:0];
  assign coefficient_address = (index[6:4] == ADDR_COEF_X[6:4] || index[6:4] == ADDR_COEF_Y[6:4])
                            && index[3:0] != 4'hF;
  assign servo_address = coefficient_address
                      || (index >= ADDR_GYRO_OFFSET_0[6:0] && index <= ADDR_TARGET_GAIN_Y[6:0]);

  always_ff @(posedge clk) begin
    if (access_valid) begin
      low_page <= access_addr[15:7] == '0;
      coefficient_word <= access_addr[15:7] == '0 && coefficient_address;
      servo_group <= access_addr[15:7] == '0 && servo_address;
      mesh_access <= access_addr[15:12] == ADDR_MESH[15:12]
                  && access_addr[11:6] <= 6'(MESH_ROWS - 1)
                  && access_addr[5:0] <= 6'(MESH_COLUMNS - 1);
    end
  end

  // Access sequence
  assign stall = access_we && servo_group && servo_busy;
  assign perform = pending && !mesh_access && !stall;
  assign mesh_issue = pending && mesh_access;
  assign mesh_complete = mesh_wait && mesh_ack == mesh_req;
  assign write = perform && access_we && low_page;
  assign write_coefficient = write && coefficient_word;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      pending <= 1'b0;
      mesh_wait <= 1'b0;
      mesh_req <= 1'b0;
      access_done <= 1'b0;
    end else begin
      pending <= access_valid || (pending && stall);
      mesh_wait <= mesh_issue || (mesh_wait && !mesh_complete);
      if (mesh_issue)
        mesh_req <= !mesh_req;
      access_done <= perform || mesh_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (perform)
      access_rdata <= access_we ? '0 : register_word;
    else if (mesh_complete)
      access_rdata <= access_we ? '0 : mesh_rdata;
  end

  assign regfile_active = reset_local | access_valid | pending | mesh_wait | access_done;

  // Mesh access fields stay fixed from access_valid to access_done.
  assign mesh_we = access_we;
  assign mesh_row = access_addr[10:6];
  assign mesh_col = access_addr[5:0];
  assign mesh_wdata = access_wdata;

  // Control
  always_ff @(posedge clk) begin
    if (reset_local)
      servo_enable <= 1'b0;
    else if (write && index == ADDR_CTRL[6:0])
      servo_enable <= access_wdata[0];
  end

  // Status flags and counters
  // An event in the cycle of a clearing write sets its flag, so no event is lost. The
  // servo's clamp is registered first, so its flag follows the result by two cycles.
  always_ff @(posedge clk) begin
    if (reset_local)
      servo_clamp <= 1'b0;
    else
      servo_clamp <= servo_clamped;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      blank_overrun <= 1'b0;
      start_overrun <= 1'b0;
      servo_saturated <= 1'b0;
    end else begin
      if (event_blank_overrun)
        blank_overrun <= 1'b1;
      else if (write && index == ADDR_STATUS[6:0] && access_wdata[0])
        blank_overrun <= 1'b0;
      if (event_start_overrun)
        start_overrun <= 1'b1;
      else if (write && index == ADDR_STATUS[6:0] && access_wdata[1])
        start_overrun <= 1'b0;
      if (servo_clamp)
        servo_saturated <= 1'b1;
      else if (write && index == ADDR_STATUS[6:0] && access_wdata[5])
        servo_saturated <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local)
      row_count <= '0;
    else if (event_row_started)
      row_count <= row_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_local)
      identity_count <= '0;
    else if (event_identity_row)
      identity_count <= identity_count + 16'd1;
  end

  // Servo group
  always_ff @(posedge clk) begin
    if (reset_local) begin
      gyro_offset <= '0;
      leak_shift <= '0;
      target_gain_x <= '0;
      target_gain_y <= '0;
    end else if (write) begin
      if (index == ADDR_GYRO_OFFSET_0[6:0])
        gyro_offset[15:0] <= access_wdata[15:0];
      if (index == ADDR_GYRO_OFFSET_1[6:0])
        gyro_offset[31:16] <= access_wdata[15:0];
      if (index == ADDR_GYRO_OFFSET_2[6:0])
        gyro_offset[47:32] <= access_wdata[15:0];
      if (index == ADDR_LEAK_SHIFT[6:0])
        leak_shift <= access_wdata[11:0];
      if (index == ADDR_TARGET_GAIN_X[6:0])
        target_gain_x <= access_wdata[15:0];
      if (index == ADDR_TARGET_GAIN_Y[6:0])
        target_gain_y <= access_wdata[15:0];
    end
  end

  // c[a][s][n] is word 0x20 + 16a + 5s + n and coef[18 * (15a + 5s + n) +: 18]
  always_ff @(posedge clk) begin
    for (int w = 0; w < 30; w++) begin
      if (reset_local)
        coef[18 * w +: 18] <= '0;
      else if (write_coefficient && index[4] == (w >= 15) && index[3:0] == 4'(w % 15))
        coef[18 * w +: 18] <= access_wdata[17:0];
    end
  end

  // Residual and geometry group
  always_ff @(posedge clk) begin
    if (reset_local) begin
      exposure_delay <= '0;
      lens_gain_x <= '0;
      lens_gain_y <= '0;
      angle_gain_x <= '0;
      angle_gain_y <= '0;
      roll_gain <= '0;
      center_x <= CENTER_X_RESET;
      center_y <= CENTER_Y_RESET;
      row_width <= ROW_WIDTH_RESET;
      step_x <= STEP_X_RESET;
      step_y <= STEP_Y_RESET;
      inv_step_x <= INV_STEP_X_RESET;
      inv_step_y <= INV_STEP_Y_RESET;
      recip_x <= RECIP_X_RESET;
    end else if (write) begin
      if (index == ADDR_EXPOSURE_DELAY[6:0])
        exposure_delay <= access_wdata;
      if (index == ADDR_LENS_GAIN_X[6:0])
        lens_gain_x <= access_wdata[15:0];
      if (index == ADDR_LENS_GAIN_Y[6:0])
        lens_gain_y <= access_wdata[15:0];
      if (index == ADDR_ANGLE_GAIN_X[6:0])
        angle_gain_x <= access_wdata[15:0];
      if (index == ADDR_ANGLE_GAIN_Y[6:0])
        angle_gain_y <= access_wdata[15:0];
      if (index == ADDR_ROLL_GAIN[6:0])
        roll_gain <= access_wdata[15:0];
      if (index == ADDR_CENTER[6:0]) begin
        center_x <= access_wdata[12:0];
        center_y <= access_wdata[28:16];
      end
      if (index == ADDR_ROW_WIDTH[6:0])
        row_width <= access_wdata[13:0];
      if (index == ADDR_STEP[6:0]) begin
        step_x <= access_wdata[8:0];
        step_y <= access_wdata[24:16];
      end
      if (index == ADDR_INV_STEP_X[6:0])
        inv_step_x <= access_wdata[23:0];
      if (index == ADDR_INV_STEP_Y[6:0])
        inv_step_y <= access_wdata[23:0];
      if (index == ADDR_RECIP_X[6:0])
        recip_x <= access_wdata[17:0];
    end
  end

  // Read multiplexer
  assign coefficient_axis = index[4] ? coef[539:270] : coef[269:0];
  assign coefficient_read = coefficient_axis[18 * index[3:0] +: 18];

  always_comb begin
    register_word = '0;
    if (coefficient_word)
      register_word = {14'd0, coefficient_read};
    else if (low_page) begin
      case (index)
        ADDR_ID[6:0]:             register_word = ID_VALUE;
        ADDR_CONFIG[6:0]:         register_word = {24'd0, REVISION, 4'(LANES)};
        ADDR_CTRL[6:0]:           register_word = {31'd0, servo_enable};
        ADDR_STATUS[6:0]:         register_word = {6'd0, log_count, 10'd0, servo_saturated,
                                                   status_streaming, status_preparing,
                                                   status_line_ready, start_overrun,
                                                   blank_overrun};
        ADDR_ROW_COUNT[6:0]:      register_word = {16'd0, row_count};
        ADDR_IDENTITY_COUNT[6:0]: register_word = {16'd0, identity_count};
        ADDR_ANGLE_0[6:0]:        register_word = {{11{angle_0[20]}}, angle_0};
        ADDR_ANGLE_1[6:0]:        register_word = {{11{angle_1[20]}}, angle_1};
        ADDR_ANGLE_2[6:0]:        register_word = {{11{angle_2[20]}}, angle_2};
        ADDR_LENS[6:0]:           register_word = {lens_y, lens_x};
        ADDR_GYRO_OFFSET_0[6:0]:  register_word = {16'd0, gyro_offset[15:0]};
        ADDR_GYRO_OFFSET_1[6:0]:  register_word = {16'd0, gyro_offset[31:16]};
        ADDR_GYRO_OFFSET_2[6:0]:  register_word = {16'd0, gyro_offset[47:32]};
        ADDR_LEAK_SHIFT[6:0]:     register_word = {20'd0, leak_shift};
        ADDR_TARGET_GAIN_X[6:0]:  register_word = {16'd0, target_gain_x};
        ADDR_TARGET_GAIN_Y[6:0]:  register_word = {16'd0, target_gain_y};
        ADDR_EXPOSURE_DELAY[6:0]: register_word = exposure_delay;
        ADDR_LENS_GAIN_X[6:0]:    register_word = {16'd0, lens_gain_x};
        ADDR_LENS_GAIN_Y[6:0]:    register_word = {16'd0, lens_gain_y};
        ADDR_ANGLE_GAIN_X[6:0]:   register_word = {16'd0, angle_gain_x};
        ADDR_ANGLE_GAIN_Y[6:0]:   register_word = {16'd0, angle_gain_y};
        ADDR_ROLL_GAIN[6:0]:      register_word = {16'd0, roll_gain};
        ADDR_CENTER[6:0]:         register_word = {3'd0, center_y, 3'd0, center_x};
        ADDR_ROW_WIDTH[6:0]:      register_word = {18'd0, row_width};
        ADDR_STEP[6:0]:           register_word = {7'd0, step_y, 7'd0, step_x};
        ADDR_INV_STEP_X[6:0]:     register_word = {8'd0, inv_step_x};
        ADDR_INV_STEP_Y[6:0]:     register_word = {8'd0, inv_step_y};
        ADDR_RECIP_X[6:0]:        register_word = {14'd0, recip_x};
        default:                  register_word = '0;
      endcase
    end
  end

endmodule
