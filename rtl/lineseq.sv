// Line sequencer and row streamer
//
// The always-on part samples the line timing at the east edge, hands every taken line_blank to the residual
// and grid units as a request toggle with a stable snapshot, keeps the prepared flag and the warp-line halves,
// and drives the three root clock-gate enables. The row streamer runs on the remap branch from the first edge
// after a taken line_start until the cycle after coord_last. It walks the row one beat of LANES pixels per
// cycle, reads the beat's warp-line entry and feeds the remap lanes, which put the first beat on the pins
// ten cycles after line_start.
module lineseq #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                clk_remap,
  input  logic                reset,

  input  logic                line_blank,
  input  logic [12:0]         line_row,
  input  logic                line_start,
  output logic                line_ready,
  output logic                line_identity,
  output logic                coord_valid,
  output logic                coord_last,
  output logic [44*LANES-1:0] coord_data,

  input  logic [31:0]         ts,
  input  logic [9:0]          log_count,
  input  logic [8:0]          log_next,
  input  logic [13:0]         row_width,

  output logic                enable_residual,
  output logic                enable_grid,
  output logic                enable_remap,

  output logic                prep_req,
  output logic [31:0]         blank_ts,
  output logic [12:0]         blank_row,
  output logic [9:0]          blank_log_count,
  output logic [8:0]          blank_log_next,
  input  logic                residual_done,
  input  logic                grid_done,
  input  logic                mesh_req,
  input  logic                mesh_ack,
  output logic                write_half,

  input  logic [21:0]         row_term_x,
  input  logic [21:0]         row_term_y,
  input  logic [15:0]         row_sin,
  input  logic [15:0]         row_cos,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]         row_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]         row_center_x,
  input  logic [13:0]         row_width_copy,
  input  logic [8:0]          row_step_x,
  input  logic [17:0]         row_recip_x,

  output logic                warp_read,
  output logic [5:0]          warp_read_addr,
  input  logic [63:0]         warp_read_data,

  output logic                status_line_ready,
  output logic                status_preparing,
  output logic                status_streaming,
  output logic                event_blank_overrun,
  output logic                event_start_overrun,
  output logic                event_row_started,
  output logic                event_identity_row,
  output logic                event_next
);

  localparam int          INCREMENT_WIDTH = 18 + $clog2(LANES);
  localparam logic [24:0] FRACTION_LIMIT  = 25'h1000000;
  localparam logic [2:0]  WAKE_CYCLES     = 3'd4;

  // local reset
  logic reset_local;

  always_ff @(posedge clk)
    reset_local <= reset;

  // east-edge input registers
  logic        blank_in;
  logic [12:0] row_in;
  logic        start_in;

  always_ff @(posedge clk) begin
    blank_in <= line_blank;
    start_in <= line_start;
  end

  // The row is read only with a line_blank taken, so it loads only with line_blank.
  always_ff @(posedge clk)
    if (line_blank)
      row_in <= line_row;

  // Line state registers hold the pin-level state of the previous cycle, because the line timing is
  // registered before it is decided. line_ready is therefore driven from the next-state logic, so that a
  // line_start always sees line_ready as it was at the pins in its own cycle.
  logic preparing;
  logic prepared;
  logic streaming;
  logic prep_done;
  logic row_end_seen;
  logic row_end_out;

  logic blank_take;
  logic start_take;
  logic prep_finish;
  logic prepared_next;
  logic streaming_next;

  assign blank_take     = blank_in & ~preparing & ~reset_local;
  assign start_take     = start_in & ~streaming & ~reset_local;
  assign prep_finish    = preparing & prep_done;
  assign prepared_next  = prep_finish | (prepared & ~blank_take & ~start_take);
  assign streaming_next = start_take | (streaming & ~row_end_seen);

  assign line_ready = prepared_next & ~reset;

  // preparation request and snapshot
  // The logger counts a gyro sample at the end of the second cycle after its handshake. The counts and the
  // time stamp are therefore sampled, and the request toggled, three cycles after the line_blank's own cycle.
  logic snapshot_wait;
  logic snapshot_load;
  logic prep_req_next;

  assign prep_req_next = prep_req ^ snapshot_load;

  always_ff @(posedge clk)
    if (reset_local) begin
      snapshot_wait <= 1'b0;
      snapshot_load <= 1'b0;
      prep_req      <= 1'b0;
    end else begin
      snapshot_wait <= blank_take;
      snapshot_load <= snapshot_wait;
      prep_req      <= prep_req_next;
    end

  // A full log's 64 oldest entries are left out, since gyro samples taken during
  // the preparation overwrite them before the search reads them.
  localparam logic [9:0] UsableEntries = 10'd448;

  always_ff @(posedge clk)
    if (snapshot_load) begin
      blank_ts        <= ts - 32'd3;
      blank_log_count <= (log_count > UsableEntries) ? UsableEntries : log_count;
      blank_log_next  <= log_next;
    end

  always_ff @(posedge clk)
    if (reset_local)
      blank_row <= '0;
    else if (blank_take)
      blank_row <= row_in;

  // preparation done
  // grid_done still equals prep_req until the request toggles, so the comparison is masked up to then.
  always_ff @(posedge clk)
    prep_done <= (grid_done == prep_req) & ~blank_take & ~snapshot_wait & ~snapshot_load;

  // line state
  always_ff @(posedge clk)
    if (reset_local) begin
      preparing    <= 1'b0;
      prepared     <= 1'b0;
      streaming    <= 1'b0;
      row_end_seen <= 1'b0;
    end else begin
      preparing    <= blank_take | (preparing & ~prep_done);
      prepared     <= prepared_next;
      streaming    <= streaming_next;
      row_end_seen <= row_end_out;
    end

  // row setup and warp-line halves
  // An identity row takes the row of the last line_blank taken before its own cycle, so start_row samples
  // blank_row in the same edge that loads a line_blank of that cycle.
  logic        start_toggle;
  logic        row_identity;
  logic [12:0] start_row;

  always_ff @(posedge clk)
    if (reset_local) begin
      start_toggle <= 1'b0;
      row_identity <= 1'b0;
      start_row    <= '0;
      write_half   <= 1'b1;
    end else if (start_take) begin
      start_toggle <= ~start_toggle;
      row_identity <= ~prepared;
      start_row    <= blank_row;
      if (prepared)
        write_half <= ~write_half;
    end

  // root clock-gate enables
  logic [2:0] wake_count;
  logic       waking;

  assign waking = wake_count != 3'd0;

  always_ff @(posedge clk)
    if (reset_local) begin
      wake_count      <= WAKE_CYCLES;
      enable_residual <= 1'b1;
      enable_grid     <= 1'b1;
      enable_remap    <= 1'b1;
    end else begin
      if (waking)
        wake_count <= wake_count - 3'd1;
      enable_residual <= waking | (prep_req_next != residual_done);
      enable_grid     <= waking | (residual_done != grid_done) | (mesh_req != mesh_ack);
      enable_remap    <= waking | streaming_next;
    end

  // status and events
  assign status_line_ready = prepared;
  assign status_preparing  = preparing;
  assign status_streaming  = streaming;

  // The control branch opens for exactly the cycle in which an event is high.
  assign event_next = ~reset_local & ((blank_in & preparing) | (start_in & streaming) | start_take);

  always_ff @(posedge clk)
    if (reset_local) begin
      event_blank_overrun <= 1'b0;
      event_start_overrun <= 1'b0;
      event_row_started   <= 1'b0;
      event_identity_row  <= 1'b0;
    end else begin
      event_blank_overrun <= blank_in & preparing;
      event_start_overrun <= start_in & streaming;
      event_row_started   <= start_take;
      event_identity_row  <= start_take & ~prepared;
    end

  // remap branch reset and row start
  logic remap_reset;
  logic row_seen;
  logic row_load;

  always_ff @(posedge clk_remap)
    remap_reset <= reset;

  assign row_load = (start_toggle != row_seen) & ~remap_reset;

  always_ff @(posedge clk_remap)
    if (remap_reset)
      row_seen <= 1'b0;
    else
      row_seen <= start_toggle;

  // streamer row copies
  logic                       stream_identity;
  logic                       stream_half;
  logic [8:0]                 stream_step;
  logic [INCREMENT_WIDTH-1:0] stream_increment;
  logic [13:0]                row_pixels;
  logic                       row_has_beat;
  logic                       row_one_beat;

  assign row_pixels   = row_identity ? row_width : row_width_copy;
  assign row_has_beat = row_pixels >= 14'(LANES);
  assign row_one_beat = row_pixels < 14'(2 * LANES);

  always_ff @(posedge clk_remap)
    if (row_load) begin
      stream_identity  <= row_identity;
      stream_half      <= ~write_half;
      stream_step      <= row_step_x;
      stream_increment <= INCREMENT_WIDTH'(LANES) * INCREMENT_WIDTH'(row_recip_x);
    end

  // beat cursor
  // STEP_X is a multiple of LANES, so the pixels of one beat share the segment. The fraction product
  // offset * RECIP_X is kept exactly by adding LANES * RECIP_X per beat and saturates at 2^24, where the
  // lane's fraction clamps to 1 in any case.
  logic        valid_t0;
  logic        end_t0;
  logic        advance;
  logic [13:0] remaining;
  logic [4:0]  segment;
  logic [8:0]  offset;
  logic [24:0] fraction_t0;
  logic        segment_wrap;
  logic [25:0] fraction_sum;
  logic [24:0] fraction_next;

  assign advance       = valid_t0 & ~end_t0;
  assign segment_wrap  = (segment != 5'd31) & ({1'b0, offset} + 10'(LANES) >= {1'b0, stream_step});
  assign fraction_sum  = {1'b0, fraction_t0} + 26'(stream_increment);
  assign fraction_next = (fraction_sum[25:24] != 2'b00) ? FRACTION_LIMIT : fraction_sum[24:0];

  always_ff @(posedge clk_remap)
    if (remap_reset) begin
      valid_t0  <= 1'b0;
      end_t0    <= 1'b0;
      warp_read <= 1'b0;
    end else if (row_load) begin
      valid_t0  <= row_has_beat;
      end_t0    <= row_one_beat;
      warp_read <= row_has_beat & ~row_identity;
    end else begin
      valid_t0  <= advance;
      end_t0    <= advance & (remaining < 14'(2 * LANES));
      warp_read <= advance & ~stream_identity;
    end

  // A zero STEP_X puts the whole row in the last segment, as the model's division does.
  always_ff @(posedge clk_remap)
    if (row_load) begin
      remaining   <= row_pixels - 14'(LANES);
      segment     <= (row_step_x == 9'd0) ? 5'd31 : 5'd0;
      offset      <= '0;
      fraction_t0 <= '0;
    end else if (advance) begin
      remaining <= remaining - 14'(LANES);
      if (segment_wrap) begin
        segment     <= segment + 5'd1;
        offset      <= '0;
        fraction_t0 <= '0;
      end else begin
        offset      <= offset + 9'(LANES);
        fraction_t0 <= fraction_next;
      end
    end

  assign warp_read_addr = {stream_half, segment};

  // beat pipeline
  // Stage t1 holds the beat while the macro reads, t2 while the entry sits in the wrapper's register, and
  // l0 to m2 follow the lane stages. The compute bits mark prepared beats, which alone load the lanes'
  // arithmetic registers.
  logic valid_t1;
  logic valid_t2;
  logic valid_l0;
  logic valid_l1;
  logic valid_m1;
  logic valid_m2;
  logic end_t1;
  logic end_t2;
  logic end_l0;
  logic end_l1;
  logic end_m1;
  logic end_m2;
  logic compute_t1;
  logic compute_t2;
  logic compute_l0;
  logic compute_l1;
  logic compute_m1;

  always_ff @(posedge clk_remap)
    if (remap_reset) begin
      valid_t1   <= 1'b0;
      valid_t2   <= 1'b0;
      valid_l0   <= 1'b0;
      valid_l1   <= 1'b0;
      valid_m1   <= 1'b0;
      valid_m2   <= 1'b0;
      end_t1     <= 1'b0;
      end_t2     <= 1'b0;
      end_l0     <= 1'b0;
      end_l1     <= 1'b0;
      end_m1     <= 1'b0;
      end_m2     <= 1'b0;
      compute_t1 <= 1'b0;
      compute_t2 <= 1'b0;
      compute_l0 <= 1'b0;
      compute_l1 <= 1'b0;
      compute_m1 <= 1'b0;
    end else begin
      valid_t1   <= valid_t0;
      valid_t2   <= valid_t1;
      valid_l0   <= valid_t2;
      valid_l1   <= valid_l0;
      valid_m1   <= valid_l1;
      valid_m2   <= valid_m1;
      end_t1     <= end_t0;
      end_t2     <= end_t1;
      end_l0     <= end_t2;
      end_l1     <= end_l0;
      end_m1     <= end_l1;
      end_m2     <= end_m1;
      compute_t1 <= warp_read;
      compute_t2 <= compute_t1;
      compute_l0 <= compute_t2;
      compute_l1 <= compute_l0;
      compute_m1 <= compute_l1;
    end

  logic [24:0] fraction_t1;
  logic [24:0] fraction_t2;

  always_ff @(posedge clk_remap)
    if (warp_read)
      fraction_t1 <= fraction_t0;

  always_ff @(posedge clk_remap)
    if (compute_t1)
      fraction_t2 <= fraction_t1;

  // pixel of the beat in t1 and in m2
  logic [13:0] pixel_t1;
  logic [13:0] pixel_m2;

  always_ff @(posedge clk_remap)
    if (row_load)
      pixel_t1 <= '0;
    else if (compute_t1)
      pixel_t1 <= pixel_t1 + 14'(LANES);

  always_ff @(posedge clk_remap)
    if (row_load)
      pixel_m2 <= '0;
    else if (valid_m2)
      pixel_m2 <= pixel_m2 + 14'(LANES);

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    remap_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk_remap),
      .reset         (remap_reset),
      .row_load      (row_load),
      .row_identity  (row_identity),
      .row_index     (start_row),
      .row_term_x    (row_term_x),
      .row_term_y    (row_term_y),
      .row_sin       (row_sin),
      .row_cos       (row_cos),
      .row_center_x  (row_center_x),
      .row_recip_x   (row_recip_x),
      .offset_load   (compute_t1),
      .offset_pixel  (pixel_t1),
      .warp_load     (compute_t2),
      .warp_data     (warp_read_data),
      .warp_fraction (fraction_t2),
      .operand_load  (compute_l0),
      .product_load  (compute_l1),
      .sum_load      (compute_m1),
      .coord_load    (valid_m2),
      .coord_pixel   (pixel_m2),
      .coord         (coord_data[44*lane +: 44])
    );
  end

  // output registers
  logic valid_out;
  logic last_out;
  logic identity_out;

  always_ff @(posedge clk_remap)
    if (remap_reset) begin
      valid_out    <= 1'b0;
      last_out     <= 1'b0;
      identity_out <= 1'b0;
      row_end_out  <= 1'b0;
    end else begin
      valid_out    <= valid_m2;
      last_out     <= valid_m2 & end_m2;
      identity_out <= valid_m2 & stream_identity;
      row_end_out  <= end_m2;
    end

  // Outputs drop as soon as the synchronized reset asserts, ahead of the registers' own reset.
  assign coord_valid   = valid_out & ~reset;
  assign coord_last    = last_out & ~reset;
  assign line_identity = identity_out & ~reset;

endmodule
