// Register map addresses and reset values
package ramie_pkg;

  // identification
  localparam logic [31:0] ID_VALUE = 32'h524F_4953;
  localparam logic [3:0]  REVISION = 4'd1;

  // word addresses
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG         = 16'h0001;
  localparam logic [15:0] ADDR_CTRL           = 16'h0002;
  localparam logic [15:0] ADDR_STATUS         = 16'h0003;
  localparam logic [15:0] ADDR_ROW_COUNT      = 16'h0004;
  localparam logic [15:0] ADDR_IDENTITY_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_ANGLE_0        = 16'h0008;
  localparam logic [15:0] ADDR_ANGLE_1        = 16'h0009;
  localparam logic [15:0] ADDR_ANGLE_2        = 16'h000A;
  localparam logic [15:0] ADDR_LENS           = 16'h000B;
  localparam logic [15:0] ADDR_GYRO_OFFSET_0  = 16'h0010;
  localparam logic [15:0] ADDR_GYRO_OFFSET_1  = 16'h0011;
  localparam logic [15:0] ADDR_GYRO_OFFSET_2  = 16'h0012;
  localparam logic [15:0] ADDR_LEAK_SHIFT     = 16'h0013;
  localparam logic [15:0] ADDR_TARGET_GAIN_X  = 16'h0014;
  localparam logic [15:0] ADDR_TARGET_GAIN_Y  = 16'h0015;
  localparam logic [15:0] ADDR_COEF_X         = 16'h0020;
  localparam logic [15:0] ADDR_COEF_Y         = 16'h0030;
  localparam logic [15:0] ADDR_EXPOSURE_DELAY = 16'h0040;
  localparam logic [15:0] ADDR_LENS_GAIN_X    = 16'h0041;
  localparam logic [15:0] ADDR_LENS_GAIN_Y    = 16'h0042;
  localparam logic [15:0] ADDR_ANGLE_GAIN_X   = 16'h0043;
  localparam logic [15:0] ADDR_ANGLE_GAIN_Y   = 16'h0044;
  localparam logic [15:0] ADDR_ROLL_GAIN      = 16'h0045;
  localparam logic [15:0] ADDR_CENTER         = 16'h0046;
  localparam logic [15:0] ADDR_ROW_WIDTH      = 16'h0047;
  localparam logic [15:0] ADDR_STEP           = 16'h0048;
  localparam logic [15:0] ADDR_INV_STEP_X     = 16'h0049;
  localparam logic [15:0] ADDR_INV_STEP_Y     = 16'h004A;
  localparam logic [15:0] ADDR_RECIP_X        = 16'h004B;
  localparam logic [15:0] ADDR_MESH           = 16'h1000;

  // mesh size
  localparam int MESH_ROWS    = 25;
  localparam int MESH_COLUMNS = 33;

  // geometry reset values, for an 8K row and a 240 by 180 mesh
  localparam logic [12:0] CENTER_X_RESET   = 13'd3840;
  localparam logic [12:0] CENTER_Y_RESET   = 13'd2160;
  localparam logic [13:0] ROW_WIDTH_RESET  = 14'd7680;
  localparam logic [8:0]  STEP_X_RESET     = 9'd240;
  localparam logic [8:0]  STEP_Y_RESET     = 9'd180;
  localparam logic [23:0] INV_STEP_X_RESET = 24'd279620;
  localparam logic [23:0] INV_STEP_Y_RESET = 24'd372827;
  localparam logic [17:0] RECIP_X_RESET    = 18'd69905;

endpackage
