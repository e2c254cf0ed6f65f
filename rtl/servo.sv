// Servo
// A gyro sample updates the three angles in the cycle after its handshake and is sent to
// the position log in the cycle after that. A Hall sample becomes the lens position, and
// with the servo enabled a sequencer then passes the two gain products and the fifteen
// terms of each axis's three biquad sections through one shared multiply-accumulate.
// The command is held on the actuator stream, and the Hall stream stays closed, until the
// actuator takes it.
module servo (
  input  logic         clk,
  input  logic         reset,
  input  logic         control_on,
  output logic         servo_active,
  input  logic         gyro_valid,
  output logic         gyro_ready,
  input  logic [47:0]  gyro_data,
  input  logic         hall_valid,
  output logic         hall_ready,
  input  logic [31:0]  hall_data,
  output logic         act_valid,
  input  logic         act_ready,
  output logic [31:0]  act_data,
  input  logic         servo_enable,
  input  logic [47:0]  gyro_offset,
  input  logic [11:0]  leak_shift,
  input  logic [15:0]  target_gain_x,
  input  logic [15:0]  target_gain_y,
  input  logic [539:0] coef,
  input  logic [31:0]  ts,
  output logic         servo_busy,
  output logic [20:0]  angle_0,
  output logic [20:0]  angle_1,
  output logic [20:0]  angle_2,
  output logic [15:0]  lens_x,
  output logic [15:0]  lens_y,
  output logic         log_write,
  output logic [127:0] log_entry,
  output logic         result_clamped
);

  function automatic logic signed [20:0] sat21(input logic signed [21:0] value);
    if (value[21] != value[20])
      return value[21] ? {1'b1, 20'd0} : {1'b0, {20{1'b1}}};
    return value[20:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15])
      return value[16] ? {1'b1, 15'd0} : {1'b0, {15{1'b1}}};
    return value[15:0];
  endfunction

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // The streams close as soon as reset rises, before the local copy clears the state, and
  // reopen only once that copy has fallen, so no transfer is taken into a unit in reset.
  logic closed;

  assign closed = reset | reset_local;

  // Gyro port
  logic        gyro_open;
  logic        gyro_take;
  logic        gyro_update;
  logic [47:0] rate;
  logic [31:0] sample_ts;
  logic [31:0] sample_lens;
  logic [31:0] lens;

  // A sample is taken only on an edge that the control gate passes.
  assign gyro_ready = gyro_open & ~closed & control_on;
  assign gyro_take = gyro_valid & gyro_ready;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      gyro_open <= 1'b1;
      gyro_update <= 1'b0;
      log_write <= 1'b0;
    end else begin
      gyro_open <= ~gyro_take;
      gyro_update <= gyro_take;
      log_write <= gyro_update;
    end
  end

  always_ff @(posedge clk) begin
    if (gyro_take) begin
      rate <= gyro_data;
      sample_ts <= ts;
      sample_lens <= lens;
    end
  end

  // Leak refresh
  // The leak is taken from the angle a cycle ahead, once after every update and once
  // LEAK_SHIFT has changed, so the update itself needs only the rate and offset.
  logic [11:0] leak_shift_seen;
  logic        leak_changed;
  logic        leak_refresh;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      leak_shift_seen <= '0;
      leak_changed <= 1'b0;
    end else begin
      leak_shift_seen <= leak_shift;
      leak_changed <= leak_shift != leak_shift_seen;
    end
  end

  assign leak_refresh = log_write | leak_changed;

  // Angle integration
  logic signed [20:0] angle [3];

  for (genvar k = 0; k < 3; k++) begin : g_angle
    logic        [3:0]  shift;
    logic signed [20:0] shifted;
    logic               round_bit;
    logic signed [20:0] kept;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [21:0] kept_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [20:0] kept_next;
    logic signed [15:0] axis_rate;
    logic signed [15:0] offset;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               above;
    logic               below;
    logic signed [21:0] sum_rate;
    logic signed [21:0] sum_high;
    logic signed [21:0] sum_low;
    logic signed [20:0] angle_next;

    // Angle less its leak, (A + 2^(L-1)) >>> L being (A >>> L) + A[L-1]
    // The subtraction of both terms is one addition of the complements, with the
    // complemented round bit as carry into bit 0 of a word extended by one bit.
    assign shift = leak_shift_seen[4*k +: 4];
    assign shifted = (shift == 4'd0) ? 21'sd0 : angle[k] >>> shift;
    assign round_bit = (shift != 4'd0) & angle[k][5'(shift - 4'd1)];
    assign kept_sum = {angle[k], 1'b1} + {~shifted, ~round_bit};
    assign kept_next = kept_sum[21:1];

    always_ff @(posedge clk) begin
      if (reset_local)
        kept <= '0;
      else if (leak_refresh)
        kept <= kept_next;
    end

    // The rate's saturation only selects among three sums formed side by side, so the
    // update fits the cycle after the handshake.
    assign axis_rate = rate[16*k +: 16];
    assign offset = gyro_offset[16*k +: 16];
    assign difference = 17'(axis_rate) - 17'(offset);
    assign above = ~difference[16] & difference[15];
    assign below = difference[16] & ~difference[15];
    assign sum_rate = 22'(kept) + 22'(axis_rate) - 22'(offset);
    assign sum_high = 22'(kept) + 22'sd32767;
    assign sum_low = 22'(kept) - 22'sd32768;

    assign angle_next = above ? sat21(sum_high) : below ? sat21(sum_low) : sat21(sum_rate);

    always_ff @(posedge clk) begin
      if (reset_local)
        angle[k] <= '0;
      else if (gyro_update)
        angle[k] <= angle_next;
    end
  end

  assign angle_0 = angle[0];
  assign angle_1 = angle[1];
  assign angle_2 = angle[2];

  // Log entry
  assign log_entry = {1'b0, angle[2], angle[1], angle[0], sample_lens, sample_ts};

  // Hall port
  logic hall_open;
  logic hall_take;
  logic hall_recorded;
  logic start;
  logic finish;
  logic act_pending;
  logic act_take;

  assign hall_ready = hall_open & ~closed & control_on;
  assign hall_take = hall_valid & hall_ready;
  assign start = hall_take & servo_enable;
  assign act_valid = act_pending & ~closed;
  assign act_take = act_valid & act_ready;

  always_ff @(posedge clk) begin
    if (reset_local)
      lens <= '0;
    else if (hall_take)
      lens <= hall_data;
  end

  assign lens_x = lens[15:0];
  assign lens_y = lens[31:16];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      hall_open <= 1'b1;
      hall_recorded <= 1'b0;
      servo_busy <= 1'b0;
      act_pending <= 1'b0;
    end else begin
      hall_recorded <= hall_take & ~servo_enable;
      if (hall_take)
        hall_open <= 1'b0;
      else if (hall_recorded | act_take)
        hall_open <= 1'b1;
      if (start)
        servo_busy <= 1'b1;
      else if (finish)
        servo_busy <= 1'b0;
      if (finish)
        act_pending <= 1'b1;
      else if (act_take)
        act_pending <= 1'b0;
    end
  end

  // Sequencer
  // Two gain products come first, then six groups of five terms, axis 0 and axis 1 taking
  // turns per section. A group takes coefficients 1 to 4 on the states and coefficient 0
  // on the section input last, which gives the previous section's result the five cycles
  // it needs. Five products cannot reach the accumulator's limit, so the order leaves the
  // sum unchanged.
  logic       seq_active;
  logic       seq_target;
  logic       seq_axis;
  logic [1:0] seq_section;
  logic [2:0] seq_term;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      seq_active <= 1'b0;
      seq_target <= 1'b0;
      seq_axis <= 1'b0;
      seq_section <= '0;
      seq_term <= 3'd1;
    end else if (start) begin
      seq_active <= 1'b1;
      seq_target <= 1'b1;
      seq_axis <= 1'b0;
      seq_section <= '0;
      seq_term <= 3'd1;
    end else if (seq_active) begin
      if (seq_target) begin
        seq_axis <= ~seq_axis;
        if (seq_axis)
          seq_target <= 1'b0;
      end else if (seq_term == 3'd0) begin
        seq_term <= 3'd1;
        seq_axis <= ~seq_axis;
        if (seq_axis) begin
          if (seq_section == 2'd2)
            seq_active <= 1'b0;
          else
            seq_section <= seq_section + 2'd1;
        end
      end else if (seq_term == 3'd4) begin
        seq_term <= 3'd0;
      end else begin
        seq_term <= seq_term + 3'd1;
      end
    end
  end

  // Filter states and results
  // A section's input history equals the previous section's output history, so only
  // section 0 keeps x1 and x2 of its own.
  logic signed [15:0] x1 [2];
  logic signed [15:0] x2 [2];
  logic signed [15:0] y1 [2][3];
  logic signed [15:0] y2 [2][3];
  logic signed [15:0] filter_input [2];
  logic signed [15:0] section_output [2][3];
  logic signed [15:0] history_1 [2][3];
  logic signed [15:0] history_2 [2][3];
  logic signed [15:0] section_input [2][3];
  logic signed [17:0] coefficient [2][3][5];

  for (genvar a = 0; a < 2; a++) begin : g_filter_axis
    for (genvar s = 0; s < 3; s++) begin : g_section
      if (s == 0) begin : g_first
        assign history_1[a][s] = x1[a];
        assign history_2[a][s] = x2[a];
        assign section_input[a][s] = filter_input[a];
      end else begin : g_next
        assign history_1[a][s] = y1[a][s - 1];
        assign history_2[a][s] = y2[a][s - 1];
        assign section_input[a][s] = section_output[a][s - 1];
      end
      // c[a][s][n] is word 15a + 5s + n of the coefficient vector
      for (genvar n = 0; n < 5; n++) begin : g_term
        assign coefficient[a][s][n] = coef[18*(15*a + 5*s + n) +: 18];
      end
    end
  end

  // Term operands
  logic signed [20:0] angle_hold;
  logic signed [20:0] issue_coef;
  logic signed [15:0] issue_sample;

  always_ff @(posedge clk) begin
    if (seq_active & seq_target & ~seq_axis)
      angle_hold <= angle[1];
  end

  always_comb begin
    if (seq_target) begin
      issue_coef = seq_axis ? angle_hold : angle[0];
      issue_sample = seq_axis ? target_gain_y : target_gain_x;
    end else begin
      issue_coef = 21'(coefficient[seq_axis][seq_section][seq_term]);
      case (seq_term)
        3'd1:    issue_sample = history_1[seq_axis][seq_section];
        3'd2:    issue_sample = history_2[seq_axis][seq_section];
        3'd3:    issue_sample = y1[seq_axis][seq_section];
        3'd4:    issue_sample = y2[seq_axis][seq_section];
        default: issue_sample = section_input[seq_axis][seq_section];
      endcase
    end
  end

  logic               result_valid;
  logic               result_target;
  logic [2:0]         result_tag;
  logic signed [15:0] result;

  servo_mac u_mac (
    .clk           (clk),
    .reset         (reset_local),
    .issue_valid   (seq_active),
    .issue_clear   (seq_target | (seq_term == 3'd1)),
    .issue_last    (seq_target | (seq_term == 3'd0)),
    .issue_target  (seq_target),
    .issue_tag     ({seq_section, seq_axis}),
    .issue_coef    (issue_coef),
    .issue_sample  (issue_sample),
    .result_valid  (result_valid),
    .result_target (result_target),
    .result_tag    (result_tag),
    .result        (result),
    .result_clamped (result_clamped)
  );

  assign finish = result_valid & ~result_target & (result_tag == 3'b101);

  // Filter input, target less lens position
  logic signed [15:0] target;
  logic               difference_pending;
  logic               difference_axis;
  logic signed [15:0] lens_axis;
  logic               commit;

  always_ff @(posedge clk) begin
    if (result_valid & result_target) begin
      target <= result;
      difference_axis <= result_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      difference_pending <= 1'b0;
      commit <= 1'b0;
    end else begin
      difference_pending <= result_valid & result_target;
      commit <= finish;
    end
  end

  assign lens_axis = difference_axis ? lens[31:16] : lens[15:0];

  for (genvar a = 0; a < 2; a++) begin : g_state_axis
    always_ff @(posedge clk) begin
      if (reset_local) begin
        filter_input[a] <= '0;
        x1[a] <= '0;
        x2[a] <= '0;
      end else begin
        if (difference_pending & (difference_axis == a))
          filter_input[a] <= sat16(17'(target) - 17'(lens_axis));
        if (commit) begin
          x1[a] <= filter_input[a];
          x2[a] <= x1[a];
        end
      end
    end

    for (genvar s = 0; s < 3; s++) begin : g_state_section
      always_ff @(posedge clk) begin
        if (reset_local) begin
          section_output[a][s] <= '0;
          y1[a][s] <= '0;
          y2[a][s] <= '0;
        end else begin
          if (result_valid & ~result_target & (result_tag == {2'(s), 1'(a)}))
            section_output[a][s] <= result;
          if (commit) begin
            y1[a][s] <= section_output[a][s];
            y2[a][s] <= y1[a][s];
          end
        end
      end
    end
  end

  assign act_data = {section_output[1][2], section_output[0][2]};

  // Work in flight
  // A Hall sample holds hall_open low until its command is taken, which covers the
  // sequence, the accumulator pipeline and the actuator handshake.
  assign servo_active = reset_local | ~gyro_open | gyro_update | log_write | leak_changed
                      | (leak_shift != leak_shift_seen) | ~hall_open | hall_recorded
                      | servo_busy | act_pending | commit;

endmodule
