// Residual motion of one row. On a preparation request the unit copies the
// geometry, tests the oldest and the newest log entry against the row's
// exposure time, binary-searches the log between them for the two entries
// around it and divides out the interpolation fraction. A fixed schedule on
// one shared pipelined multiplier then gives the interpolated lens position
// and angles, the decenter, shift, roll sine and cosine, the per-row rotation
// terms and the decentered mesh row and column.
module residual (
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
  output logic         log_read_req,
  output logic [8:0]   log_read_index,
  input  logic         log_read_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] log_read_data0,
  input  logic [127:0] log_read_data1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         residual_done,
  output logic [21:0]  row_term_x,
  output logic [21:0]  row_term_y,
  output logic [15:0]  row_sin,
  output logic [15:0]  row_cos,
  output logic [12:0]  row_index,
  output logic [12:0]  row_center_x,
  output logic [13:0]  row_width_copy,
  output logic [8:0]   row_step_x,
  output logic [17:0]  row_recip_x,
  output logic [4:0]   grid_row,
  output logic [16:0]  grid_fv,
  output logic [7:0]   grid_col_offset,
  output logic [15:0]  grid_fu
);

  typedef enum logic [3:0] {
    StateIdle,
    StateLaunch,
    StateRead,
    StateCompare,
    StateSelect,
    StateFinish,
    StateFetch,
    StateDelta,
    StateWait,
    StateCompute
  } state_t;

  typedef enum logic [1:0] {
    PhaseOldest,
    PhaseNewest,
    PhaseSearch
  } phase_t;

  // multiply schedule, each result written back three steps after its issue
  localparam logic [4:0] Latency = 5'd3;
  localparam logic [4:0] IssueAngle2 = 5'd0;
  localparam logic [4:0] IssueLensY = 5'd1;
  localparam logic [4:0] IssueLensX = 5'd2;
  localparam logic [4:0] IssueAngle0 = 5'd3;
  localparam logic [4:0] IssueRoll = 5'd4;
  localparam logic [4:0] IssueAngle1 = 5'd5;
  localparam logic [4:0] IssueDecenterY = 5'd6;
  localparam logic [4:0] IssueDecenterX = 5'd7;
  localparam logic [4:0] IssueSquare = 5'd8;
  localparam logic [4:0] IssueShiftX = 5'd9;
  localparam logic [4:0] IssueShiftY = 5'd10;
  localparam logic [4:0] IssueMeshRow = 5'd11;
  localparam logic [4:0] IssueCube = 5'd12;
  localparam logic [4:0] IssueFourth = 5'd13;
  localparam logic [4:0] IssueMeshColumn = 5'd14;
  localparam logic [4:0] IssueSine = 5'd16;
  localparam logic [4:0] IssueCosine = 5'd17;
  localparam logic [4:0] IssueRotationX = 5'd20;
  localparam logic [4:0] IssueRotationY = 5'd21;

  localparam logic [4:0] WritebackAngle2 = IssueAngle2 + Latency;
  localparam logic [4:0] WritebackLensY = IssueLensY + Latency;
  localparam logic [4:0] WritebackLensX = IssueLensX + Latency;
  localparam logic [4:0] WritebackAngle0 = IssueAngle0 + Latency;
  localparam logic [4:0] WritebackRoll = IssueRoll + Latency;
  localparam logic [4:0] WritebackAngle1 = IssueAngle1 + Latency;
  localparam logic [4:0] WritebackDecenterY = IssueDecenterY + Latency;
  localparam logic [4:0] WritebackDecenterX = IssueDecenterX + Latency;
  localparam logic [4:0] WritebackSquare = IssueSquare + Latency;
  localparam logic [4:0] WritebackShiftX = IssueShiftX + Latency;
  localparam logic [4:0] WritebackShiftY = IssueShiftY + Latency;
  localparam logic [4:0] WritebackMeshRow = IssueMeshRow + Latency;
  localparam logic [4:0] WritebackCube = IssueCube + Latency;
  localparam logic [4:0] WritebackFourth = IssueFourth + Latency;
  localparam logic [4:0] WritebackMeshColumn = IssueMeshColumn + Latency;
  localparam logic [4:0] WritebackSine = IssueSine + Latency;
  localparam logic [4:0] WritebackCosine = IssueCosine + Latency;
  localparam logic [4:0] WritebackRotationX = IssueRotationX + Latency;
  localparam logic [4:0] WritebackRotationY = IssueRotationY + Latency;

  localparam logic [4:0] RowPositionStep = WritebackDecenterY + 5'd1;
  localparam logic [4:0] CosineBaseStep = WritebackSquare + 5'd1;
  localparam logic [4:0] BaseXStep = WritebackShiftX + 5'd1;
  localparam logic [4:0] BaseYStep = WritebackShiftY + 5'd1;
  localparam logic [4:0] LastStep = WritebackRotationY;

  // rounding addends for a shift right by 16, 15, 10 and 9
  localparam logic [15:0] RoundAt16 = 16'h8000;
  localparam logic [15:0] RoundAt15 = 16'h4000;
  localparam logic [15:0] RoundAt10 = 16'h0200;
  localparam logic [15:0] RoundAt9 = 16'h0100;

  state_t state;
  phase_t phase;
  logic   reset_local;
  logic   start;
  logic [1:0] launch_count;
  logic [4:0] step;

  // geometry copies
  logic signed [15:0] lens_gain_x_copy;
  logic signed [15:0] lens_gain_y_copy;
  logic signed [15:0] angle_gain_x_copy;
  logic signed [15:0] angle_gain_y_copy;
  logic signed [15:0] roll_gain_copy;
  logic        [12:0] center_y_copy;
  logic        [23:0] inv_step_x_copy;
  logic        [23:0] inv_step_y_copy;
  logic        [31:0] exposure_time;
  logic signed [13:0] row_offset;

  // log search
  logic [8:0]  oldest;
  logic [8:0]  oldest_before;
  logic [9:0]  last_entry;
  logic [9:0]  lower;
  logic [9:0]  upper;
  logic [8:0]  middle;
  logic [31:0] stamp_older;
  logic [31:0] stamp_newer;
  logic        older_early;
  logic        older_not_before;
  logic        newer_early;
  logic        left_done;
  logic        right_done;
  logic [8:0]  left_middle;
  logic [8:0]  right_middle;
  logic        interpolate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] older_difference;
  logic [31:0] newer_difference;
  logic [10:0] left_sum;
  logic [10:0] right_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        search_left;
  logic        search_found;
  logic        search_done;
  logic        end_taken;
  logic [8:0]  next_middle;
  logic        bracket_inside;

  // interpolation
  logic        divide_start;
  logic        divide_done;
  logic [16:0] quotient;
  logic [16:0] fraction;
  logic        fraction_ready;
  logic signed [15:0] lens_x;
  logic signed [15:0] lens_y;
  logic signed [20:0] angle_0;
  logic signed [20:0] angle_1;
  logic signed [20:0] angle_2;
  logic signed [16:0] delta_lens_x;
  logic signed [16:0] delta_lens_y;
  logic signed [21:0] delta_angle_0;
  logic signed [21:0] delta_angle_1;
  logic signed [21:0] delta_angle_2;

  // multiplier and results
  logic signed [21:0] operand_a;
  logic signed [24:0] operand_b;
  logic        [15:0] rounding;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [46:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] decenter_x;
  logic signed [21:0] decenter_y;
  logic signed [21:0] row_position;
  logic signed [22:0] base_x;
  logic signed [22:0] base_y;
  logic signed [15:0] phi;
  logic signed [14:0] square;
  logic signed [13:0] cube;
  logic signed [12:0] fourth;
  logic        [15:0] cosine_base;
  logic signed [27:0] shift_sum_x;
  logic signed [27:0] shift_sum_y;
  logic signed [20:0] roll_angle;
  logic signed [16:0] cosine_sum;
  logic signed [19:0] rotation;
  logic signed [14:0] mesh_whole;

  function automatic logic signed [21:0] saturate22(input logic signed [27:0] value);
    if (value[27:21] == {7{value[27]}}) begin
      return value[21:0];
    end else if (value[27]) begin
      return 22'sh200000;
    end else begin
      return 22'sh1fffff;
    end
  endfunction

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  assign start = (state == StateIdle) && (prep_req != residual_done);

  // search decisions
  assign older_difference = stamp_older - exposure_time;
  assign newer_difference = stamp_newer - exposure_time;
  assign left_sum = {1'b0, lower} + {2'b00, middle} - 11'd1;
  assign right_sum = {2'b00, middle} + {1'b0, upper} + 11'd1;
  assign search_left = !older_early;
  assign search_found = older_early && !newer_early;
  assign search_done = search_found || (search_left ? left_done : right_done);
  assign end_taken = (phase == PhaseOldest) ? older_not_before : older_early;
  assign next_middle = search_left ? left_middle : right_middle;
  assign bracket_inside = (lower != 10'd0) && (lower != blank_log_count);
  assign divide_start = (state == StateDelta) && interpolate;

  // control and log search
  always_ff @(posedge clk) begin
    if (reset_local) begin
      state <= StateIdle;
      residual_done <= 1'b0;
      log_read_req <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (start) begin
            launch_count <= '0;
            state <= StateLaunch;
          end
        end

        // The first read waits four cycles after the first edge.
        StateLaunch: begin
          log_read_index <= oldest;
          launch_count <= launch_count + 2'd1;
          if (upper == 10'd0) begin
            state <= StateWait;
          end else if (launch_count == 2'd3) begin
            log_read_req <= 1'b1;
            state <= StateRead;
          end
        end

        StateRead: begin
          if (log_read_valid) begin
            log_read_req <= 1'b0;
            state <= StateCompare;
          end
        end

        StateCompare: begin
          state <= StateSelect;
        end

        // The end tests come before the search because d(e) rises from the oldest
        // entry to the newest only while the exposure time lies inside their span.
        // Outside it the signed differences can wrap, and a search would follow
        // whichever pair it read first.
        StateSelect: begin
          if (phase == PhaseSearch ? search_done : end_taken) begin
            state <= StateFinish;
          end else begin
            case (phase)
              PhaseOldest: log_read_index <= oldest + last_entry[8:0];
              PhaseNewest: log_read_index <= oldest + middle;
              default: log_read_index <= oldest + next_middle;
            endcase
            log_read_req <= 1'b1;
            state <= StateRead;
          end
        end

        // final read of the bracketing pair
        StateFinish: begin
          if (lower == 10'd0) begin
            log_read_index <= oldest;
          end else begin
            log_read_index <= oldest_before + lower[8:0];
          end
          log_read_req <= 1'b1;
          state <= StateFetch;
        end

        StateFetch: begin
          if (log_read_valid) begin
            log_read_req <= 1'b0;
            state <= StateDelta;
          end
        end

        StateDelta: begin
          state <= StateWait;
        end

        StateWait: begin
          if (fraction_ready) begin
            step <= '0;
            state <= StateCompute;
          end
        end

        StateCompute: begin
          step <= step + 5'd1;
          if (step == LastStep) begin
            residual_done <= prep_req;
            state <= StateIdle;
          end
        end

        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  // copies taken on the first edge
  always_ff @(posedge clk) begin
    if (start) begin
      exposure_time <= blank_ts - exposure_delay;
      lens_gain_x_copy <= lens_gain_x;
      lens_gain_y_copy <= lens_gain_y;
      angle_gain_x_copy <= angle_gain_x;
      angle_gain_y_copy <= angle_gain_y;
      roll_gain_copy <= roll_gain;
      center_y_copy <= center_y;
      inv_step_x_copy <= inv_step_x;
      inv_step_y_copy <= inv_step_y;
      row_index <= blank_row;
      row_center_x <= center_x;
      row_width_copy <= row_width;
      row_step_x <= step_x;
      row_recip_x <= recip_x;
      row_offset <= $signed({1'b0, blank_row}) - $signed({1'b0, center_y});
      oldest <= blank_log_next - blank_log_count[8:0];
      oldest_before <= blank_log_next + ~blank_log_count[8:0];
      last_entry <= blank_log_count - 10'd1;
    end
  end

  // Entries below lower are early (at or before the exposure time) and entries
  // from upper on are late. A read at middle returns entries middle and middle + 1.
  always_ff @(posedge clk) begin
    case (state)
      StateIdle: begin
        if (start) begin
          phase <= PhaseOldest;
          lower <= '0;
          upper <= blank_log_count;
          middle <= 9'((blank_log_count - 10'd1) >> 1);
        end
      end

      StateRead, StateFetch: begin
        if (log_read_valid) begin
          stamp_older <= log_read_data0[31:0];
          stamp_newer <= log_read_data1[31:0];
        end
      end

      StateCompare: begin
        older_early <= older_difference[31] || (stamp_older == exposure_time);
        older_not_before <= !older_difference[31];
        newer_early <= ({1'b0, middle} != last_entry) && (newer_difference[31] || (stamp_newer == exposure_time));
        left_done <= {1'b0, middle} == lower;
        right_done <= {1'b0, middle} + 10'd2 == upper;
        left_middle <= left_sum[9:1];
        right_middle <= right_sum[9:1];
      end

      // A newest entry at or before the exposure time leaves every entry early.
      StateSelect: begin
        case (phase)
          PhaseOldest: begin
            phase <= PhaseNewest;
          end

          PhaseNewest: begin
            if (older_early) begin
              lower <= upper;
            end
            phase <= PhaseSearch;
          end

          default: begin
            if (search_left) begin
              upper <= {1'b0, middle};
            end else if (search_found) begin
              lower <= {1'b0, middle} + 10'd1;
              upper <= {1'b0, middle} + 10'd1;
            end else begin
              lower <= {1'b0, middle} + 10'd2;
            end
            if (!search_done) begin
              middle <= next_middle;
            end
          end
        endcase
      end

      StateFinish: begin
        interpolate <= bracket_inside;
      end

      default: begin
      end
    endcase
  end

  // interpolation fraction
  residual_divider u_divider (
    .clk       (clk),
    .reset     (reset_local),
    .start     (divide_start),
    .numerator (exposure_time - stamp_older),
    .divisor   (stamp_newer - stamp_older),
    .quotient  (quotient),
    .done      (divide_done)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      fraction <= '0;
      fraction_ready <= 1'b0;
    end else if (divide_done) begin
      fraction <= 17'((18'(quotient) + 18'd1) >> 1);
      fraction_ready <= 1'b1;
    end else if (state == StateLaunch && upper == 10'd0) begin
      fraction_ready <= 1'b1;
    end else if (state == StateFinish && !bracket_inside) begin
      fraction_ready <= 1'b1;
    end
  end

  // Positions hold the older entry and are then interpolated in place. The
  // deltas take the newer entry and are then reduced by the older one.
  always_ff @(posedge clk) begin
    case (state)
      // empty log
      StateLaunch: begin
        if (upper == 10'd0) begin
          lens_x <= '0;
          lens_y <= '0;
          angle_0 <= '0;
          angle_1 <= '0;
          angle_2 <= '0;
          delta_lens_x <= '0;
          delta_lens_y <= '0;
          delta_angle_0 <= '0;
          delta_angle_1 <= '0;
          delta_angle_2 <= '0;
        end
      end

      StateFetch: begin
        if (log_read_valid) begin
          lens_x <= log_read_data0[47:32];
          lens_y <= log_read_data0[63:48];
          angle_0 <= log_read_data0[84:64];
          angle_1 <= log_read_data0[105:85];
          angle_2 <= log_read_data0[126:106];
          delta_lens_x <= 17'($signed(log_read_data1[47:32]));
          delta_lens_y <= 17'($signed(log_read_data1[63:48]));
          delta_angle_0 <= 22'($signed(log_read_data1[84:64]));
          delta_angle_1 <= 22'($signed(log_read_data1[105:85]));
          delta_angle_2 <= 22'($signed(log_read_data1[126:106]));
        end
      end

      // Clamped rows take the older entry alone, so the newer one, which may
      // lie past the newest valid entry, must not reach the multiplier.
      StateDelta: begin
        if (interpolate) begin
          delta_lens_x <= delta_lens_x - 17'(lens_x);
          delta_lens_y <= delta_lens_y - 17'(lens_y);
          delta_angle_0 <= delta_angle_0 - 22'(angle_0);
          delta_angle_1 <= delta_angle_1 - 22'(angle_1);
          delta_angle_2 <= delta_angle_2 - 22'(angle_2);
        end else begin
          delta_lens_x <= '0;
          delta_lens_y <= '0;
          delta_angle_0 <= '0;
          delta_angle_1 <= '0;
          delta_angle_2 <= '0;
        end
      end

      // The sums cannot leave the range of the two entries, so they wrap exactly.
      StateCompute: begin
        case (step)
          WritebackLensX: lens_x <= lens_x + product[31:16];
          WritebackLensY: lens_y <= lens_y + product[31:16];
          WritebackAngle0: angle_0 <= angle_0 + product[36:16];
          WritebackAngle1: angle_1 <= angle_1 + product[36:16];
          WritebackAngle2: angle_2 <= angle_2 + product[36:16];
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // operand issue
  always_ff @(posedge clk) begin
    if (state == StateCompute) begin
      case (step)
        IssueAngle2: begin
          operand_a <= delta_angle_2;
          operand_b <= 25'(fraction);
          rounding <= RoundAt16;
        end
        IssueLensY: begin
          operand_a <= 22'(delta_lens_y);
          operand_b <= 25'(fraction);
          rounding <= RoundAt16;
        end
        IssueLensX: begin
          operand_a <= 22'(delta_lens_x);
          operand_b <= 25'(fraction);
          rounding <= RoundAt16;
        end
        IssueAngle0: begin
          operand_a <= delta_angle_0;
          operand_b <= 25'(fraction);
          rounding <= RoundAt16;
        end
        IssueRoll: begin
          operand_a <= 22'(angle_2);
          operand_b <= 25'(roll_gain_copy);
          rounding <= RoundAt16;
        end
        IssueAngle1: begin
          operand_a <= delta_angle_1;
          operand_b <= 25'(fraction);
          rounding <= RoundAt16;
        end
        IssueDecenterY: begin
          operand_a <= 22'(lens_y);
          operand_b <= 25'(lens_gain_y_copy);
          rounding <= RoundAt10;
        end
        IssueDecenterX: begin
          operand_a <= 22'(lens_x);
          operand_b <= 25'(lens_gain_x_copy);
          rounding <= RoundAt10;
        end
        IssueSquare: begin
          operand_a <= 22'(phi);
          operand_b <= 25'(phi);
          rounding <= RoundAt15;
        end
        IssueShiftX: begin
          operand_a <= 22'(angle_0);
          operand_b <= 25'(angle_gain_x_copy);
          rounding <= RoundAt10;
        end
        IssueShiftY: begin
          operand_a <= 22'(angle_1);
          operand_b <= 25'(angle_gain_y_copy);
          rounding <= RoundAt10;
        end
        IssueMeshRow: begin
          operand_a <= row_position;
          operand_b <= 25'(inv_step_y_copy);
          rounding <= '0;
        end
        IssueCube: begin
          operand_a <= 22'(square);
          operand_b <= 25'(phi);
          rounding <= RoundAt15;
        end
        IssueFourth: begin
          operand_a <= 22'(square);
          operand_b <= 25'(square);
          rounding <= RoundAt15;
        end
        IssueMeshColumn: begin
          operand_a <= decenter_x;
          operand_b <= 25'(inv_step_x_copy);
          rounding <= '0;
        end
        IssueSine: begin
          operand_a <= 22'(cube);
          operand_b <= 25'd5461;
          rounding <= RoundAt15;
        end
        IssueCosine: begin
          operand_a <= 22'(fourth);
          operand_b <= 25'd1365;
          rounding <= RoundAt15;
        end
        IssueRotationX: begin
          operand_a <= 22'(row_offset);
          operand_b <= 25'($signed(row_sin));
          rounding <= RoundAt9;
        end
        IssueRotationY: begin
          operand_a <= 22'(row_offset);
          operand_b <= 25'($signed(row_cos));
          rounding <= RoundAt9;
        end
        default: begin
        end
      endcase
    end
  end

  residual_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .rounding  (rounding),
    .product   (product)
  );

  // writeback arithmetic
  assign shift_sum_x = 28'($signed(product[36:10])) - 28'(decenter_x);
  assign shift_sum_y = 28'($signed(product[36:10])) - 28'(decenter_y);
  assign roll_angle = product[36:16];
  assign cosine_sum = 17'(cosine_base) + 17'(product[22:15]);
  assign rotation = product[28:9];
  assign mesh_whole = product[46:32];

  // Decenter is at most 2^20 in size, so it needs no saturation.
  always_ff @(posedge clk) begin
    if (state == StateCompute) begin
      if (step == WritebackDecenterY) begin
        decenter_y <= product[31:10];
      end
      if (step == WritebackDecenterX) begin
        decenter_x <= product[31:10];
      end
      if (step == RowPositionStep) begin
        row_position <= 22'({row_index, 6'b0}) + decenter_y;
      end
    end
  end

  // base_x and base_y take the residual shift, then add the centre one step later
  always_ff @(posedge clk) begin
    if (state == StateCompute) begin
      if (step == WritebackShiftX) begin
        base_x <= 23'(saturate22(shift_sum_x));
      end else if (step == BaseXStep) begin
        base_x <= base_x + 23'({row_center_x, 6'b0});
      end
      if (step == WritebackShiftY) begin
        base_y <= 23'(saturate22(shift_sum_y));
      end else if (step == BaseYStep) begin
        base_y <= base_y + 23'({center_y_copy, 6'b0});
      end
    end
  end

  // roll and its powers
  always_ff @(posedge clk) begin
    if (state == StateCompute) begin
      case (step)
        WritebackRoll: begin
          if (roll_angle > 21'sd16384) begin
            phi <= 16'sd16384;
          end else if (roll_angle < -21'sd16384) begin
            phi <= -16'sd16384;
          end else begin
            phi <= roll_angle[15:0];
          end
        end
        WritebackSquare: square <= product[29:15];
        CosineBaseStep: cosine_base <= 16'd32768 - 16'((15'(square) + 15'd1) >> 1);
        WritebackCube: cube <= product[28:15];
        WritebackFourth: fourth <= product[27:15];
        default: begin
        end
      endcase
    end
  end

  // Sine stays within 17,067 in size and cosine at or above 28,672, so only
  // the cosine's upper clamp can act.
  always_ff @(posedge clk) begin
    if (state == StateCompute) begin
      case (step)
        WritebackSine: row_sin <= phi - 16'($signed(product[25:15]));
        WritebackCosine: begin
          if (cosine_sum > 17'sd32767) begin
            row_cos <= 16'd32767;
          end else begin
            row_cos <= cosine_sum[15:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // rotation terms
  always_ff @(posedge clk) begin
    if (state == StateCompute) begin
      case (step)
        WritebackRotationX: row_term_x <= saturate22(28'(base_x) - 28'(rotation));
        WritebackRotationY: row_term_y <= saturate22(28'(base_y) + 28'(rotation));
        default: begin
        end
      endcase
    end
  end

  // decentered mesh row and column
  always_ff @(posedge clk) begin
    if (state == StateCompute) begin
      case (step)
        WritebackMeshRow: begin
          if (mesh_whole < 15'sd0) begin
            grid_row <= 5'd0;
            grid_fv <= 17'd0;
          end else if (mesh_whole > 15'sd23) begin
            grid_row <= 5'd23;
            grid_fv <= 17'd65536;
          end else begin
            grid_row <= product[36:32];
            grid_fv <= {1'b0, product[31:16]};
          end
        end
        WritebackMeshColumn: begin
          if (mesh_whole < -15'sd64) begin
            grid_col_offset <= 8'hc0;
          end else if (mesh_whole > 15'sd63) begin
            grid_col_offset <= 8'h3f;
          end else begin
            grid_col_offset <= product[39:32];
          end
          grid_fu <= product[31:16];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
