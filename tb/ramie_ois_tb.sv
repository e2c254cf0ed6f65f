`timescale 1ns/1ps

// Self-checking top-level testbench for Ramie-OIS
module ramie_ois_tb;
  import ramie_model_pkg::*;

  localparam int MAX_LANES = 4;
  localparam int CHAINS = 24;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_TAKEN = 1;
  localparam int EXPECT_IGNORED = 2;
  localparam int EXPECT_PREPARED = 3;
  localparam int EXPECT_IDENTITY = 4;

  localparam longint GYRO_PERIOD = 137_500;
  localparam longint HALL_PERIOD = 68_750;
  localparam int ROW_PERIOD_8K = 4243;
  localparam int START_DELAY_8K = 403;
  localparam int ROW_PERIOD_4K = 16_975;
  localparam int START_DELAY_4K = 400;
  localparam int REG_TIMEOUT = 2000;
  localparam int QUIET_LIMIT = 400;
  localparam int CLAMPED_READY_LIMIT = 104;

  // Ports
  logic                     clk = 0;
  logic                     reg_clk = 0;
  logic                     rst_n = 0;
  logic                     reg_rst_n = 0;
  logic                     gyro_valid = 0;
  wire                      gyro_ready;
  logic [47:0]              gyro_data = '0;
  logic                     hall_valid = 0;
  wire                      hall_ready;
  logic [31:0]              hall_data = '0;
  wire                      act_valid;
  logic                     act_ready = 0;
  wire  [31:0]              act_data;
  logic                     reg_req = 0;
  logic                     reg_we = 0;
  logic [15:0]              reg_addr = '0;
  logic [31:0]              reg_wdata = '0;
  wire                      reg_ack;
  wire  [31:0]              reg_rdata;
  logic                     line_blank = 0;
  logic [12:0]              line_row = '0;
  logic                     line_start = 0;
  wire                      line_ready;
  wire                      line_identity;
  wire                      coord_valid;
  wire                      coord_last;
  wire  [44*MAX_LANES-1:0]  coord_data;
  logic                     scan_en = 0;
  logic                     test_mode = 0;
  logic [CHAINS-1:0]        scan_in = '0;
  wire  [CHAINS-1:0]        scan_out;

  // The coordinate bus is declared for four lanes, and CONFIG gives the lanes in use.
  ramie_ois dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .gyro_valid    (gyro_valid),
    .gyro_ready    (gyro_ready),
    .gyro_data     (gyro_data),
    .hall_valid    (hall_valid),
    .hall_ready    (hall_ready),
    .hall_data     (hall_data),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .line_blank    (line_blank),
    .line_row      (line_row),
    .line_start    (line_start),
    .line_ready    (line_ready),
    .line_identity (line_identity),
    .coord_valid   (coord_valid),
    .coord_last    (coord_last),
    .coord_data    (coord_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run bookkeeping
  string  test_name = "";
  bit     hold_data = 0;
  int     lanes = 2;
  int     errors = 0;
  longint checks = 0;
  longint watchdog_cycles = 400_000;
  longint watchdog_start = 0;
  bit     run_over = 0;
  longint max_first_pair = -1;
  longint max_warp_ready = -1;
  longint max_clamped_ready = -1;
  int     clamped_rows = 0;
  longint max_row_cycles_8k = -1;

  ramie_model model = new(2);

  function automatic void fail(string message);
    if (run_over) return;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    errors++;
    if (errors >= 20) finish_run();
  endfunction

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  function automatic void finish_run();
    if (run_over) return;
    if (max_first_pair >= 0) $display("FIGURE first_pair_cycles %0d", max_first_pair);
    if (max_warp_ready >= 0) $display("FIGURE warp_ready_cycles %0d", max_warp_ready);
    if (max_row_cycles_8k >= 0) $display("FIGURE row_cycles_8k %0d", max_row_cycles_8k);
    if (clamped_rows > 0)
      $display("note: %0d clamped rows, line_ready at most %0d cycles after line_blank, the bound is %0d",
               clamped_rows, max_clamped_ready, CLAMPED_READY_LIMIT);
    $display("note: stream readies checked low in %0d cycles after %0d quiet cycles", quiet_checks, QUIET_LIMIT);
    $display("%s: %0d checks, %0d rows, %0d identity rows, %0d commands, %0d gyro and %0d Hall samples, %0d cycles",
             test_name, checks, rows_checked, identity_rows_checked, command_count, gyro_count, hall_count, cycle);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      if (checks == 0) $display("BENCH FAIL: nothing was checked");
      $display("BENCH FAIL: %0d errors", errors);
    end
    run_over = 1;
    $finish;
  endfunction

  // Clocks
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;

  initial begin : compute_clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    #0.5;
    forever begin
      clk = 1;
      #(clk_high_ns);
      clk = 0;
      #(clk_low_ns);
    end
  end

  // The register clock runs at 200 MHz with a phase unrelated to clk.
  initial begin : register_clock
    #1.37;
    forever begin
      reg_clk = 1;
      #2.5;
      reg_clk = 0;
      #2.5;
    end
  end

  // Pseudo-random numbers that do not depend on the simulator's seed
  bit [31:0] noise_state = 32'h1234_5678;

  function automatic bit [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Stimulus queues, read by the drivers at the clock edge

  typedef struct {
    bit [47:0] data;
    longint    not_before;
  } gyro_item_t;

  typedef struct {
    bit [31:0] data;
    longint    not_before;
  } hall_item_t;

  typedef struct {
    longint at;
    bit     start;
    int     row;
    int     expect_kind;
  } line_item_t;

  gyro_item_t gyro_queue[$];
  hall_item_t hall_queue[$];
  line_item_t line_queue[$];
  int         act_mode = 0;
  int         blank_expect_next = EXPECT_ANY;
  int         start_expect_next = EXPECT_ANY;
  bit         blank_at_up = 0;
  int         blank_at_up_row = 0;

  // Monitor state

  longint cycle = 0;
  bit     in_reset = 1;
  bit     domain_up = 0;
  longint reset_cycle = 0;
  longint release_cycle = 0;
  longint up_cycle = 0;
  int     reset_count = 0;

  bit        gyro_taken_prev = 0;
  bit        gyro_valid_prev = 0;
  bit        hall_valid_prev = 0;
  bit        servo_busy = 0;
  longint    hall_cycle = 0;
  bit [31:0] expected_command = '0;
  bit        act_seen = 0;
  bit        act_late_reported = 0;
  longint    hall_low_until = -1;
  longint    hall_free_after = -1;
  bit        act_hold_prev = 0;
  bit [31:0] act_data_prev = '0;
  int        gyro_count = 0;
  int        hall_count = 0;
  int        command_count = 0;
  longint    last_gyro_cycle = 0;
  longint    last_hall_cycle = 0;
  longint    quiet_count = 0;
  longint    quiet_checks = 0;
  bit        quiet_reported = 0;
  longint    act_rise_cycle = -1;

  // STATUS.servo_saturated
  // A computation with clamps is pending from its Hall handshake until the second cycle of act_valid, and
  // the flag may read either value meanwhile. The bench cannot see in which cycle a clearing write is
  // performed, so a write that meets clamp events leaves the flag open (either value) until a read shows it.
  bit        saturation_pending = 0;
  bit        saturation_last_clamps = 0;
  bit        saturation_uncertain = 0;
  longint    saturation_hall_cycle = -1;
  longint    saturation_commit_cycle = -1;
  longint    saturation_event_cycle = -1;
  longint    last_saturation_event = -1;
  bit        saturation_open = 0;
  int        clamped_commands = 0;
  int        open_cleared = 0;
  int        open_kept = 0;
  int        clears_before_clamp = 0;
  int        clears_after_clamp = 0;
  longint    write_cycles = 0;
  longint    clear_request_cycle = -1;

  typedef struct {
    int        row;
    int        column;
    bit [31:0] data;
  } mesh_write_t;

  bit          preparing = 0;
  longint      blank_cycle = 0;
  bit          ready_low_seen = 0;
  bit          preparation_hang_reported = 0;
  warp_row     preparation_row;
  int          preparation_end = 0;
  int          preparation_entries = 0;
  mesh_image   preparation_mesh;
  mesh_write_t late_mesh_writes[$];
  bit          ready_valid = 0;
  warp_row     ready_rows[$];
  longint      consume_cycle = -10;
  int          last_row = 0;
  longint      last_warp_ready = 0;
  longint      blank_taken_count = 0;

  localparam int STREAM_IDLE = 0;
  localparam int STREAM_WAITING = 1;
  localparam int STREAM_ACTIVE = 2;

  int        stream_state = STREAM_IDLE;
  warp_row   stream_rows[$];
  bit        stream_alive[$];
  string     stream_miss[$];
  longint    stream_start_cycle = 0;
  longint    stream_first_cycle = 0;
  int        stream_beat = 0;
  int        stream_beats = 0;
  bit        stream_failed = 0;
  int        rows_checked = 0;
  int        identity_rows_checked = 0;

  // Register access in progress, shared by the register-port driver and the clk monitor
  typedef struct {
    bit        we;
    int        addr;
    bit [31:0] data;
    bit        hold;
    bit        check;
    int        id;
  } reg_op_t;

  reg_op_t   reg_ops[$];
  int        reg_next_id = 0;
  int        reg_done_id = 0;
  bit [31:0] reg_results[int];
  bit        reg_aborts[int];
  bit        access_active = 0;
  reg_op_t   access;
  longint    access_request_cycle = 0;
  bit        access_applied = 0;
  bit        access_acknowledged = 0;
  bit        access_saturated = 0;
  int        access_reset_count = 0;
  bit        ack_at_clk_prev = 0;
  bit [31:0] window_values[$];
  bit        hold_release = 0;
  bit        hold_in_reset = 0;
  int        bfm_state = 0;
  int        bfm_timer = 0;
  bit [31:0] bfm_rdata = '0;
  bit        reg_ack_prev = 0;
  bit [31:0] reg_rdata_prev = '0;
  bit        rst_n_prev = 0;
  longint    reg_cycle = 0;

  // Live registers of the last four cycles, for reads that straddle an update
  localparam int LIVE_COUNT = 7;
  bit [31:0] live_ring[4][LIVE_COUNT];
  bit        saturation_ring[4];
  int        live_head = 0;

  function automatic int live_index(int addr);
    case (addr)
      ADDR_STATUS:         return 0;
      ADDR_ROW_COUNT:      return 1;
      ADDR_IDENTITY_COUNT: return 2;
      ADDR_ANGLE_0:        return 3;
      ADDR_ANGLE_1:        return 4;
      ADDR_ANGLE_2:        return 5;
      ADDR_LENS:           return 6;
      default:             return -1;
    endcase
  endfunction

  function automatic bit [31:0] model_read(int addr);
    return model.read(addr, line_ready, preparing, stream_state != STREAM_IDLE);
  endfunction

  function automatic void add_window_value(bit [31:0] value);
    foreach (window_values[i]) begin
      if (window_values[i] == value) return;
    end
    window_values.push_back(value);
  endfunction

  function automatic bit saturation_either();
    return saturation_pending || saturation_open;
  endfunction

  // STATUS with servo_saturated at both values while it is not settled
  function automatic void add_status_values(bit [31:0] value, bit either);
    add_window_value(value);
    if (either) begin
      add_window_value(value | 32'h20);
      add_window_value(value & ~32'h20);
    end
  endfunction

  function automatic bit write_in_flight(int low, int high);
    return access_active && access.we && !access_applied && access.addr >= low && access.addr <= high;
  endfunction

  function automatic bit servo_write_in_flight();
    return write_in_flight(ADDR_CTRL, ADDR_CTRL) || write_in_flight(ADDR_GYRO_OFFSET_0, ADDR_COEF_Y + 14);
  endfunction

  // Compute domain
  // One block samples the pins, checks them and drives the next cycle, so the order within an edge is fixed.

  always @(posedge clk) begin
    cycle++;
    monitor_register_ack();
    if (!rst_n) begin
      monitor_in_reset();
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
      end
      if (!domain_up) monitor_leaving_reset();
      if (domain_up) begin
        monitor_streams();
        monitor_lines();
      end
    end
    monitor_quiet();
    monitor_window();
    gyro_valid_prev = gyro_valid;
    hall_valid_prev = hall_valid;
    drive_streams();
    drive_lines();
    if (cycle - watchdog_start > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going %0d cycles after cycle %0d", test_name, watchdog_cycles, watchdog_start));
      finish_run();
    end
  end

  function automatic void outputs_low(string when);
    checks++;
    assert (!(gyro_ready || hall_ready || act_valid || coord_valid || coord_last || line_ready || line_identity))
    else fail($sformatf("%s: outputs not low (gyro_ready %b hall_ready %b act_valid %b coord_valid %b coord_last %b line_ready %b line_identity %b)",
                        when, gyro_ready, hall_ready, act_valid, coord_valid, coord_last, line_ready, line_identity));
  endfunction

  function automatic void monitor_in_reset();
    if (!in_reset) begin
      in_reset = 1;
      reset_cycle = cycle;
      reset_count++;
      if (stream_state != STREAM_IDLE) $display("note: compute reset cut row %0d at beat %0d", stream_rows[0].row, stream_beat);
      model.reset();
      preparing = 0;
      ready_valid = 0;
      ready_rows.delete();
      last_row = 0;
      stream_state = STREAM_IDLE;
      servo_busy = 0;
      act_seen = 0;
      act_hold_prev = 0;
      hall_low_until = -1;
      hall_free_after = -1;
      gyro_taken_prev = 0;
      saturation_pending = 0;
      saturation_open = 0;
      last_saturation_event = -1;

      // An access caught before its acknowledge is performed again after the release, so a read returns a value from then.
      if (access_active && !access_acknowledged) window_values.delete();
    end
    domain_up = 0;
    // Power-on state is judged only once the reset has acted.
    if (cycle > 4) outputs_low("compute reset asserted");
  endfunction

  // A ready stays low while no sample is offered, so it shows the domain up only when it is high. Otherwise the
  // domain counts as up in the fourth cycle after the release, the latest that the synchronizer allows, and a
  // sample offered in the cycle before must then be taken.
  function automatic void monitor_leaving_reset();
    if (gyro_ready || hall_ready || cycle >= release_cycle + 4) begin
      domain_up = 1;
      up_cycle = cycle;
      if (coord_valid || coord_last || act_valid || line_identity || line_ready)
        fail("outputs other than the stream readies active in the first cycle after reset");
    end else begin
      outputs_low("compute reset passing the synchronizer");
    end
  endfunction

  // Register writes take effect when their acknowledge rises.
  function automatic void monitor_register_ack();
    bit ack = reg_ack;
    if (access_active && ack && !ack_at_clk_prev) begin
      access_acknowledged = 1;

      // In the first cycle that sees the reset, the acknowledge may have come just before the assertion.
      if (in_reset && !rst_n) begin
        fail($sformatf("reg_ack rose during the compute reset for an access to 0x%04h", access.addr));
      end else if (access.we) begin
        if (is_servo_group(access.addr) && servo_busy && !act_seen && !act_valid && access_request_cycle > hall_cycle)
          fail($sformatf("servo group write to 0x%04h acknowledged while the Hall computation of cycle %0d runs",
                         access.addr, hall_cycle));
        if (access.addr == ADDR_STATUS && access.data[5]) clear_saturation();
        model.write(access.addr, access.data);
        access_applied = 1;
        write_cycles = cycle - access_request_cycle;
        record_mesh_write(access.addr, access.data);
      end
    end
    ack_at_clk_prev = ack;
  endfunction

  // The write was performed in some cycle after its request and before this one, and an event in or after that cycle
  // leaves the flag set. A pending last-result clamp comes no earlier than the cycle before this one, so it is
  // certain to count; an event between the request and this cycle leaves the flag open.
  function automatic void clear_saturation();
    clear_request_cycle = access_request_cycle;
    if (model.servo_saturated && last_saturation_event <= access_request_cycle) clears_after_clamp++;
    saturation_open = last_saturation_event > access_request_cycle;
    if (saturation_pending && cycle > saturation_hall_cycle) begin
      if (saturation_last_clamps) clears_before_clamp++;
      else saturation_uncertain = 1;
    end
  endfunction

  function automatic void commit_saturation();
    if (saturation_uncertain && !model.servo_saturated) begin
      saturation_open = 1;
    end else begin
      model.servo_saturated = 1;
      saturation_open = 0;
    end
    saturation_pending = 0;
    last_saturation_event = saturation_event_cycle;
  endfunction

  function automatic void record_mesh_write(int addr, bit [31:0] data);
    int r;
    int m;
    mesh_write_t w;
    if (!preparing || !is_mesh_node(addr, r, m)) return;
    w.row = r;
    w.column = m;
    w.data = data;
    late_mesh_writes.push_back(w);
  endfunction

  function automatic void monitor_window();
    for (int i = 0; i < LIVE_COUNT; i++) begin
      int addr = (i == 0) ? ADDR_STATUS : (i == 1) ? ADDR_ROW_COUNT : (i == 2) ? ADDR_IDENTITY_COUNT :
                 (i == 6) ? ADDR_LENS : ADDR_ANGLE_0 + i - 3;
      live_ring[live_head][i] = model_read(addr);
    end
    saturation_ring[live_head] = saturation_either();
    live_head = (live_head + 1) % 4;
    if (access_active && !access.we) add_status_values(model_read(access.addr), access.addr == ADDR_STATUS && saturation_either());
  endfunction

  // Readies after a quiet period
  // Only the first failure of each quiet period is reported.
  function automatic void monitor_quiet();
    bit busy = gyro_valid || hall_valid || act_valid || reg_req || reg_ack || line_blank || line_start;
    if (busy || !rst_n || !reg_rst_n) begin
      quiet_count = 0;
      quiet_reported = 0;
      return;
    end
    quiet_count++;
    if (quiet_count < QUIET_LIMIT) return;
    quiet_checks++;
    checks++;
    if ((gyro_ready || hall_ready) && !quiet_reported) begin
      fail($sformatf("gyro_ready %b hall_ready %b after %0d cycles with no traffic and no reset", gyro_ready, hall_ready,
                     quiet_count));
      quiet_reported = 1;
    end
  endfunction

  // Gyro, Hall and actuator streams
  function automatic void monitor_streams();
    bit gyro_taken = gyro_valid && gyro_ready;
    bit hall_taken = hall_valid && hall_ready;
    bit act_taken = act_valid && act_ready;

    // Every clamp of a computation shows from the second cycle of act_valid.
    if (saturation_pending && saturation_commit_cycle >= 0 && cycle >= saturation_commit_cycle) commit_saturation();

    // Stream readies
    check(!(gyro_ready && gyro_taken_prev), "gyro_ready high in the cycle after a gyro handshake");
    if (gyro_valid_prev && !gyro_taken_prev)
      check(gyro_ready, "gyro_ready low in the cycle after gyro_valid was offered");
    if (servo_busy || cycle <= hall_low_until) begin
      check(!hall_ready, "hall_ready high while a Hall sample is being processed");
    end else if (hall_valid_prev && cycle > hall_free_after && !servo_write_in_flight()) begin
      check(hall_ready, "hall_ready low in the cycle after hall_valid was offered to an idle servo");
    end

    // Hall sample, whose command uses the angles before this cycle
    if (hall_taken) begin
      hall_count++;
      last_hall_cycle = cycle;
      if (write_in_flight(ADDR_CTRL, ADDR_CTRL) || (model.servo_enable() && servo_write_in_flight()))
        fail("bench: servo register write in flight at a Hall sample");
      if (model.servo_enable()) begin
        expected_command = model.servo_command(hall_data);
        servo_busy = 1;
        hall_cycle = cycle;
        act_seen = 0;
        act_late_reported = 0;
        if (model.clamped_results != 0) begin
          if (saturation_pending) fail("bench: Hall sample taken before the clamps of the last one were committed");
          clamped_commands++;
          saturation_pending = 1;
          saturation_uncertain = 0;
          saturation_last_clamps = model.clamped_results[RESULTS-1];
          saturation_hall_cycle = cycle;
          saturation_commit_cycle = -1;
        end
      end else begin
        hall_low_until = cycle + 1;
        hall_free_after = cycle + 1;
      end
    end

    // Gyro sample, then its log entry with the lens before this cycle
    if (gyro_taken) begin
      gyro_count++;
      last_gyro_cycle = cycle;
      if (write_in_flight(ADDR_GYRO_OFFSET_0, ADDR_LEAK_SHIFT))
        fail("bench: offset or leak write in flight at a gyro sample");
      model.gyro_sample(gyro_data, cycle[31:0]);
    end
    if (hall_taken) model.hall_sample(hall_data);
    gyro_taken_prev = gyro_taken;

    // Actuator command
    if (act_hold_prev) begin
      check(act_valid && act_data == act_data_prev, "act_valid or act_data changed before the actuator handshake");
    end
    if (act_valid) begin
      if (!servo_busy || hall_cycle == cycle) begin
        fail($sformatf("act_valid with no Hall sample pending (act_data %h)", act_data));
      end else if (!act_seen) begin
        act_seen = 1;
        act_rise_cycle = cycle;
        if (saturation_pending) begin
          saturation_event_cycle = cycle;
          saturation_commit_cycle = cycle + 1;
        end
        check(cycle - hall_cycle <= 120,
              $sformatf("act_valid rose %0d cycles after the Hall sample, the bound is 120", cycle - hall_cycle));
        check(act_data == expected_command,
              $sformatf("actuator command %h, expected %h (Hall sample in cycle %0d)", act_data, expected_command, hall_cycle));
        command_count++;
      end
    end else if (servo_busy && hall_cycle != cycle && cycle - hall_cycle > 120 && !act_late_reported) begin
      fail($sformatf("no actuator command within 120 cycles of the Hall sample in cycle %0d", hall_cycle));
      act_late_reported = 1;
    end
    if (act_taken && servo_busy) begin
      servo_busy = 0;
      hall_low_until = cycle;
      hall_free_after = cycle + 1;
    end
    act_hold_prev = act_valid && !act_ready;
    act_data_prev = act_data;
  endfunction

  // Line timing and the coordinate stream
  function automatic void monitor_lines();
    int blank_expect = blank_expect_next;
    int start_expect = start_expect_next;

    // Preparation and the waiting warp line
    if (preparing) begin
      if (!line_ready) begin
        ready_low_seen = 1;
      end else if (ready_low_seen) begin
        complete_preparation();
      end else if (cycle > blank_cycle + 3) begin
        fail("line_ready not cleared after a line_blank was taken");
        ready_low_seen = 1;
      end
      if (preparing && cycle > blank_cycle + 4000 && !preparation_hang_reported) begin
        fail($sformatf("preparation of row %0d still running 4000 cycles after line_blank", preparation_row.row));
        preparation_hang_reported = 1;
      end
    end else if (ready_valid) begin
      check(line_ready, "line_ready fell while a prepared warp line was waiting");
    end else if (cycle > consume_cycle + 2 && line_ready) begin
      fail("line_ready high with no prepared warp line");
    end

    if (line_start) monitor_line_start(start_expect);
    monitor_coordinates();
    if (line_blank) monitor_line_blank(blank_expect);
  endfunction

  function automatic void complete_preparation();
    mesh_image mesh = preparation_mesh.copy();
    warp_row candidate;
    int r;
    int m;
    last_warp_ready = cycle - blank_cycle;
    if (last_warp_ready > max_warp_ready) max_warp_ready = last_warp_ready;
    if (preparation_end != 0) begin
      clamped_rows++;
      if (last_warp_ready > max_clamped_ready) max_clamped_ready = last_warp_ready;
      check(last_warp_ready <= CLAMPED_READY_LIMIT,
            $sformatf("line_ready %0d cycles after line_blank of row %0d, clamped at the %s of %0d entries, the bound is %0d",
                      last_warp_ready, preparation_row.row, preparation_end == 1 ? "oldest" : "newest",
                      preparation_entries, CLAMPED_READY_LIMIT));
    end
    ready_rows.delete();
    candidate = preparation_row.copy();
    candidate.build_warp(mesh);
    ready_rows.push_back(candidate);

    // A mesh write that was acknowledged after line_blank may or may not be in this warp line.
    foreach (late_mesh_writes[k]) begin
      mesh.word[late_mesh_writes[k].row][late_mesh_writes[k].column] = late_mesh_writes[k].data;
      candidate = preparation_row.copy();
      candidate.build_warp(mesh);
      ready_rows.push_back(candidate);
    end
    if (access_active && access.we && !access_applied && is_mesh_node(access.addr, r, m)) begin
      mesh.word[r][m] = access.data;
      candidate = preparation_row.copy();
      candidate.build_warp(mesh);
      ready_rows.push_back(candidate);
    end
    preparing = 0;
    ready_valid = 1;
  endfunction

  function automatic void monitor_line_start(int expect_kind);
    if (stream_state != STREAM_IDLE) begin
      model.start_overrun = 1;
      check(expect_kind == EXPECT_ANY || expect_kind == EXPECT_IGNORED,
            "line_start was to be taken, but a row is streaming");
      return;
    end
    check(expect_kind != EXPECT_IGNORED, "line_start was to be ignored, but no row is streaming");
    if (preparing && line_ready && !ready_low_seen) fail("bench: line_start next to a line_blank that cleared line_ready");
    model.row_count++;
    stream_rows.delete();
    if (line_ready) begin
      if (!ready_valid) begin
        fail("line_ready high at line_start with no prepared warp line");
        stream_rows.push_back(model.identity_row(last_row));
      end else begin
        stream_rows = ready_rows;
      end
      ready_valid = 0;
      ready_rows.delete();
      consume_cycle = cycle;
      check(expect_kind != EXPECT_IDENTITY, "an identity row was expected, but line_ready was high at line_start");
    end else begin
      if (write_in_flight(ADDR_ROW_WIDTH, ADDR_ROW_WIDTH)) fail("bench: ROW_WIDTH write in flight at line_start");
      stream_rows.push_back(model.identity_row(last_row));
      model.identity_count++;
      check(expect_kind != EXPECT_PREPARED,
            $sformatf("line_ready low at line_start, %0d cycles after line_blank of row %0d",
                      cycle - blank_cycle, preparation_row == null ? -1 : preparation_row.row));
    end
    stream_alive.delete();
    stream_miss.delete();
    foreach (stream_rows[k]) begin
      stream_alive.push_back(1);
      stream_miss.push_back("");
    end
    stream_state = STREAM_WAITING;
    stream_start_cycle = cycle;
    stream_beat = 0;
    stream_beats = stream_rows[0].beats();
    stream_failed = 0;
  endfunction

  function automatic void monitor_coordinates();
    if (!coord_valid) begin
      if (coord_last) fail("coord_last without coord_valid");
      if (line_identity) fail("line_identity without coord_valid");
      if (stream_state == STREAM_ACTIVE) begin
        fail($sformatf("gap in %s at beat %0d of %0d", stream_rows[0].describe(), stream_beat, stream_beats));
        stream_state = STREAM_IDLE;
      end else if (stream_state == STREAM_WAITING && cycle - stream_start_cycle > 64) begin
        fail($sformatf("no coordinates 64 cycles after line_start (%s)", stream_rows[0].describe()));
        stream_state = STREAM_IDLE;
      end
      return;
    end
    if (stream_state == STREAM_IDLE) begin
      fail("coord_valid with no row started");
      return;
    end
    if (stream_state == STREAM_WAITING) begin
      longint first_pair = cycle - stream_start_cycle;
      if (first_pair > max_first_pair) max_first_pair = first_pair;
      stream_state = STREAM_ACTIVE;
      stream_first_cycle = cycle;
    end
    check_beat();
    stream_beat++;
    if (stream_beat == stream_beats) finish_row();
  endfunction

  function automatic void check_beat();
    bit any_alive = 0;
    bit last = (stream_beat == stream_beats - 1);
    checks++;
    if (coord_last != last) fail($sformatf("coord_last is %b at beat %0d of %0d", coord_last, stream_beat, stream_beats));
    if (line_identity != stream_rows[0].identity)
      fail($sformatf("line_identity is %b at beat %0d of %s", line_identity, stream_beat, stream_rows[0].describe()));
    foreach (stream_rows[k]) begin
      if (!stream_alive[k]) continue;
      for (int l = 0; l < lanes; l++) begin
        int x = lanes * stream_beat + l;
        bit [43:0] expected = stream_rows[k].pixel(x);
        bit [43:0] got = coord_data[44*l +: 44];
        if (got != expected) begin
          stream_alive[k] = 0;
          stream_miss[k] = $sformatf("pixel %0d: got (x %0d, y %0d), expected (x %0d, y %0d)", x,
                                     $signed(got[21:0]), $signed(got[43:22]),
                                     $signed(expected[21:0]), $signed(expected[43:22]));
          break;
        end
      end
      if (stream_alive[k]) any_alive = 1;
    end
    if (!any_alive && !stream_failed) begin
      stream_failed = 1;
      fail($sformatf("%s [%0d warp line candidates]: %s", stream_rows[0].describe(), stream_rows.size(), stream_miss[0]));
    end
  endfunction

  function automatic void finish_row();
    longint row_cycles = cycle - stream_first_cycle + 1;
    if (stream_rows[0].width == 7680 && row_cycles > max_row_cycles_8k) max_row_cycles_8k = row_cycles;
    if (!stream_failed) begin
      if (stream_rows[0].identity) identity_rows_checked++;
      else rows_checked++;
    end
    stream_state = STREAM_IDLE;
  endfunction

  // Log end that the row takes without a search: 1 oldest, 2 newest, else 0
  function automatic int clamped_end(bit [31:0] ts_blank);
    int first = model.first_usable();
    int last = model.log_count() - 1;
    bit [31:0] t = ts_blank - model.exposure_delay();
    if (last < 0) return 0;
    if (signed'(model.log_entries[first].ts - t) >= 0) return 1;
    if (signed'(model.log_entries[last].ts - t) <= 0) return 2;
    return 0;
  endfunction

  function automatic void monitor_line_blank(int expect_kind);
    if (preparing) begin
      model.blank_overrun = 1;
      check(expect_kind == EXPECT_ANY || expect_kind == EXPECT_IGNORED,
            $sformatf("line_blank for row %0d was to be taken, but a preparation is running", line_row));
      return;
    end
    check(expect_kind != EXPECT_IGNORED, $sformatf("line_blank for row %0d was to be ignored, but no preparation runs", line_row));
    if (write_in_flight(ADDR_EXPOSURE_DELAY, ADDR_RECIP_X)) fail("bench: row register write in flight at line_blank");
    last_row = line_row;
    preparation_row = model.prepare_row(line_row, cycle[31:0]);
    preparation_end = clamped_end(cycle[31:0]);
    preparation_entries = model.log_count() - model.first_usable();
    preparation_mesh = model.mesh.copy();
    late_mesh_writes.delete();
    preparing = 1;
    blank_cycle = cycle;
    ready_low_seen = 0;
    preparation_hang_reported = 0;
    ready_valid = 0;
    ready_rows.delete();
    blank_taken_count++;
  endfunction

  // Drivers for the next cycle
  function automatic void drive_streams();
    bit gyro_taken = gyro_valid && gyro_ready;
    bit hall_taken = hall_valid && hall_ready;
    if (!gyro_valid || gyro_taken) begin
      if (gyro_queue.size() > 0 && gyro_queue[0].not_before <= cycle + 1) begin
        gyro_valid <= 1;
        gyro_data <= gyro_queue[0].data;
        void'(gyro_queue.pop_front());
      end else begin
        gyro_valid <= 0;
        if (!hold_data) gyro_data <= {noise(), noise()};
      end
    end
    if (!hall_valid || hall_taken) begin
      if (hall_queue.size() > 0 && hall_queue[0].not_before <= cycle + 1) begin
        hall_valid <= 1;
        hall_data <= hall_queue[0].data;
        void'(hall_queue.pop_front());
      end else begin
        hall_valid <= 0;
        if (!hold_data) hall_data <= noise();
      end
    end
    case (act_mode)
      0:       act_ready <= 1;
      1:       act_ready <= 0;
      default: act_ready <= noise() % 3 == 0;
    endcase
  endfunction

  function automatic void drive_lines();
    bit blank = 0;
    bit start = 0;
    int row = hold_data ? int'(line_row) : noise() % 8192;
    blank_expect_next = EXPECT_ANY;
    start_expect_next = EXPECT_ANY;
    for (int i = line_queue.size() - 1; i >= 0; i--) begin
      if (line_queue[i].at == cycle + 1) begin
        if (line_queue[i].start) begin
          start = 1;
          start_expect_next = line_queue[i].expect_kind;
        end else begin
          blank = 1;
          row = line_queue[i].row;
          blank_expect_next = line_queue[i].expect_kind;
        end
        line_queue.delete(i);
      end else if (line_queue[i].at <= cycle) begin
        fail($sformatf("bench: line event for cycle %0d scheduled too late", line_queue[i].at));
        line_queue.delete(i);
      end
    end
    line_blank <= blank;
    line_start <= start;
    line_row <= 13'(row);
  endfunction

  // A line_blank in the very first cycle that the compute domain is out of reset, as far as the ports show it
  always @(negedge clk) begin
    if (blank_at_up && rst_n && !in_reset && !domain_up && (gyro_ready || hall_ready || cycle + 1 >= release_cycle + 4)) begin
      line_blank <= 1;
      line_row <= 13'(blank_at_up_row);
      blank_expect_next = EXPECT_TAKEN;
      blank_at_up = 0;
      $display("note: line_blank for row %0d in the first cycle out of reset (%0d cycles after the release)",
               blank_at_up_row, cycle + 1 - release_cycle);
    end
  end

  // Actuator data holds until its handshake
  property act_data_holds;
    @(posedge clk) disable iff (!rst_n) (act_valid && !act_ready) |=> (act_valid && $stable(act_data));
  endproperty
  assert property (act_data_holds) else fail("assertion: act_data not held until the actuator handshake");

  // Register port driver and checks

  localparam int BFM_IDLE = 0;
  localparam int BFM_WAIT_ACK = 1;
  localparam int BFM_HOLD = 2;
  localparam int BFM_WAIT_DROP = 3;

  always @(posedge reg_clk) begin
    reg_cycle++;
    monitor_register_port();
    if (!reg_rst_n) begin
      if (bfm_state != BFM_IDLE && !hold_in_reset) abort_access();
    end else begin
      case (bfm_state)
        BFM_IDLE:      start_access();
        BFM_WAIT_ACK:  wait_acknowledge();
        BFM_HOLD:      hold_request();
        BFM_WAIT_DROP: wait_drop();
        default:       bfm_state = BFM_IDLE;
      endcase
    end
    reg_ack_prev = reg_ack;
    reg_rdata_prev = reg_rdata;
    rst_n_prev = rst_n;
  end

  function automatic void monitor_register_port();
    if (!reg_rst_n) begin
      if (reg_cycle > 3)
        check(!reg_ack && reg_rdata == 0,
              $sformatf("reg_ack or reg_rdata not low during the register reset (reg_req %b, test_mode %b)", reg_req, test_mode));
      return;
    end
    if (reg_ack && !reg_ack_prev) check(reg_req, "reg_ack rose without reg_req");
    if (reg_ack && !reg_ack_prev && !rst_n_prev) fail("reg_ack rose while rst_n was low");
    if (!reg_ack && reg_ack_prev && reg_req && bfm_state != BFM_WAIT_DROP) fail("reg_ack fell while reg_req was still high");
    if (reg_ack && reg_ack_prev && access_active && !access.we && reg_rdata != reg_rdata_prev)
      fail("reg_rdata changed while reg_ack was high");
    if (reg_ack && access_active && access.we) check(reg_rdata == 0, "reg_rdata not 0 for a write");
  endfunction

  function automatic void start_access();
    int index;
    if (reg_ops.size() == 0) begin
      if (hold_data) return;
      reg_we <= noise() % 2;
      reg_addr <= noise();
      reg_wdata <= noise();
      return;
    end
    access = reg_ops.pop_front();
    access_active = 1;
    access_applied = 0;
    access_acknowledged = 0;
    access_request_cycle = cycle;
    window_values.delete();
    index = live_index(access.addr);
    if (!access.we && index >= 0) begin
      for (int i = 0; i < 4; i++) add_status_values(live_ring[i][index], index == 0 && saturation_ring[i]);
    end
    if (!access.we) add_status_values(model_read(access.addr), access.addr == ADDR_STATUS && saturation_either());
    access_saturated = model.servo_saturated && !saturation_open;
    access_reset_count = reset_count;
    reg_req <= 1;
    reg_we <= access.we;
    reg_addr <= 16'(access.addr);
    reg_wdata <= access.data;
    bfm_state = BFM_WAIT_ACK;
    bfm_timer = 0;
  endfunction

  function automatic void wait_acknowledge();
    if (reg_ack) begin
      bfm_rdata = reg_rdata;
      bfm_timer = 0;
      if (access.hold) begin
        bfm_state = BFM_HOLD;
      end else begin
        reg_req <= 0;
        bfm_state = BFM_WAIT_DROP;
      end
    end else if (++bfm_timer > REG_TIMEOUT) begin
      fail($sformatf("no reg_ack within %0d register cycles for %s 0x%04h", REG_TIMEOUT, access.we ? "write" : "read", access.addr));
      abort_access();
    end
  endfunction

  // Holds reg_req after the acknowledge until the run releases it
  function automatic void hold_request();
    if (hold_release && reg_ack) begin
      bfm_rdata = reg_rdata;
      reg_req <= 0;
      bfm_state = BFM_WAIT_DROP;
      bfm_timer = 0;
    end else if (++bfm_timer > 20 * REG_TIMEOUT) begin
      fail("held register access never acknowledged again");
      abort_access();
    end
  endfunction

  function automatic void wait_drop();
    if (!reg_ack) begin
      complete_access();
      start_access();
    end else if (++bfm_timer > REG_TIMEOUT) begin
      fail($sformatf("reg_ack stayed high %0d register cycles after reg_req fell", REG_TIMEOUT));
      abort_access();
    end
  endfunction

  function automatic void complete_access();
    if (!access.we && access.check) begin
      bit found = 0;
      string expected = "";
      foreach (window_values[i]) begin
        if (window_values[i] == bfm_rdata) found = 1;
        expected = {expected, $sformatf(" %h", window_values[i])};
      end
      check(found, $sformatf("read of 0x%04h returned %h, expected%s", access.addr, bfm_rdata, expected));
    end
    if (!access.we && access.addr == ADDR_STATUS) settle_saturation();
    reg_results[access.id] = bfm_rdata;
    reg_aborts[access.id] = 0;
    access_active = 0;
    reg_done_id = access.id;
    bfm_state = BFM_IDLE;
  endfunction

  // The live-value window takes in the four cycles before the request, so the flag set before the request is
  // checked here on its own. An open flag takes the value read once no clamp is pending.
  function automatic void settle_saturation();
    if (reset_count != access_reset_count) return;
    if (access_saturated) check(bfm_rdata[5], $sformatf("STATUS %h: servo_saturated, set before the request, reads 0", bfm_rdata));
    if (saturation_open && !saturation_pending && last_saturation_event <= access_request_cycle) begin
      model.servo_saturated = bfm_rdata[5];
      saturation_open = 0;
      if (bfm_rdata[5]) open_kept++;
      else open_cleared++;
    end
  endfunction

  function automatic void abort_access();
    reg_req <= 0;
    reg_results[access.id] = '0;
    reg_aborts[access.id] = 1;
    access_active = 0;
    reg_done_id = access.id;
    bfm_state = BFM_IDLE;
  endfunction

  property ack_needs_request;
    @(posedge reg_clk) disable iff (!reg_rst_n) $rose(reg_ack) |-> reg_req;
  endproperty
  assert property (ack_needs_request) else fail("assertion: reg_ack rose without reg_req");

  // Run helpers

  task automatic wait_cycles(longint n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // The earliest cycle that a line event can still be scheduled for
  function automatic longint soonest();
    return cycle + 2;
  endfunction

  task automatic reg_access(bit we, int addr, bit [31:0] data, bit check_read, bit hold,
                            output bit [31:0] rdata, output bit aborted);
    reg_op_t op;
    reg_next_id++;
    op.we = we;
    op.addr = addr;
    op.data = data;
    op.hold = hold;
    op.check = check_read;
    op.id = reg_next_id;
    reg_ops.push_back(op);
    while (reg_done_id < op.id) @(negedge reg_clk);
    rdata = reg_results[op.id];
    aborted = reg_aborts[op.id];
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    bit [31:0] unused;
    bit aborted;
    reg_access(1, addr, data, 0, 0, unused, aborted);
    if (aborted) fail($sformatf("write to 0x%04h aborted", addr));
  endtask

  task automatic reg_read(int addr, output bit [31:0] data);
    bit aborted;
    reg_access(0, addr, 0, 1, 0, data, aborted);
    if (aborted) fail($sformatf("read of 0x%04h aborted", addr));
  endtask

  task automatic reg_check(int addr);
    bit [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic reg_read_raw(int addr, output bit [31:0] data, output bit aborted);
    reg_access(0, addr, 0, 0, 0, data, aborted);
  endtask

  task automatic push_gyro(bit [47:0] data, longint at);
    gyro_item_t item;
    item.data = data;
    item.not_before = at;
    gyro_queue.push_back(item);
  endtask

  task automatic push_hall(bit [31:0] data, longint at);
    hall_item_t item;
    item.data = data;
    item.not_before = at;
    hall_queue.push_back(item);
  endtask

  task automatic schedule_blank(longint at, int row, int expect_kind);
    line_item_t item;
    if (at < soonest()) fail($sformatf("bench: line_blank scheduled for past cycle %0d", at));
    item.at = at;
    item.start = 0;
    item.row = row;
    item.expect_kind = expect_kind;
    line_queue.push_back(item);
  endtask

  task automatic schedule_start(longint at, int expect_kind);
    line_item_t item;
    if (at < soonest()) fail($sformatf("bench: line_start scheduled for past cycle %0d", at));
    item.at = at;
    item.start = 1;
    item.row = 0;
    item.expect_kind = expect_kind;
    line_queue.push_back(item);
  endtask

  task automatic wait_lines_idle();
    while (line_queue.size() > 0 || line_blank || line_start || stream_state != STREAM_IDLE || preparing) @(negedge clk);
  endtask

  task automatic wait_streams_idle();
    while (gyro_queue.size() > 0 || hall_queue.size() > 0 || gyro_valid || hall_valid || servo_busy) @(negedge clk);
    wait_cycles(4);
  endtask

  // One row with the resampler's usual spacing, checked as it streams
  task automatic run_row(int row, int start_delay, int expect_kind);
    longint at = soonest() + 2;
    schedule_blank(at, row, EXPECT_TAKEN);
    schedule_start(at + start_delay, expect_kind);
    wait_lines_idle();
  endtask

  // A frame section: rows back to back at a fixed period
  task automatic schedule_rows(longint first_blank, int first_row, int count, int period, int start_delay);
    for (int k = 0; k < count; k++) begin
      schedule_blank(first_blank + longint'(k) * period, first_row + k, EXPECT_TAKEN);
      schedule_start(first_blank + longint'(k) * period + start_delay, EXPECT_PREPARED);
    end
  endtask

  task automatic compute_reset(int low_cycles);
    @(negedge clk);
    #0.21;
    rst_n = 0;
    wait_cycles(low_cycles);
    #0.17;
    rst_n = 1;
  endtask

  // Rising edges of clk come 0.5 ns plus whole periods into the run. A reset pin that moves in the same picosecond
  // as one races the monitors, so it moves 2 ps later.
  task automatic avoid_clock_edge();
    real now = $realtime;
    longint period_ps = longint'(clk_high_ns * 1000.0) + longint'(clk_low_ns * 1000.0);
    if ((longint'(now * 1000.0) - 500) % period_ps == 0) #0.002;
  endtask

  task automatic power_on();
    bit [31:0] config_word;
    bit aborted;
    rst_n = 0;
    reg_rst_n = 0;
    wait_cycles(30);
    #0.13;
    reg_rst_n = 1;
    #0.31;
    rst_n = 1;
    while (!domain_up) @(negedge clk);
    reg_read_raw(ADDR_CONFIG, config_word, aborted);
    check(!aborted && config_word[3:0] >= 2 && config_word[3:0] <= MAX_LANES, $sformatf("CONFIG reads %h, LANES 2 to 4 expected", config_word));
    if (config_word[3:0] >= 2 && config_word[3:0] <= MAX_LANES) lanes = config_word[3:0];
    model.lanes = lanes;

    // The whole word, so REVISION too
    reg_check(ADDR_CONFIG);
  endtask

  function automatic void require(bit ok, string message);
    check(ok, {"run incomplete: ", message});
  endfunction

  // Stimulus values

  function automatic int spread(int limit);
    return int'(noise() % (2 * limit + 1)) - limit;
  endfunction

  function automatic bit [47:0] gyro_word(int k);
    int yaw = 180 + (k * 37) % 160 - 80;
    int pitch = -140 + (k * 53) % 120 - 60;
    int roll = 90 + (k * 29) % 100 - 50;
    return {16'(roll), 16'(pitch), 16'(yaw)};
  endfunction

  function automatic bit [31:0] hall_word(int k);
    int x = (k * 613) % 4001 - 2000;
    int y = (k * 419 + 1100) % 3001 - 1500;
    return {16'(y), 16'(x)};
  endfunction

  // Smooth barrel distortion with a small ripple, in 8.8 pixels
  function automatic bit [31:0] mesh_word(int r, int m, int variant);
    longint cx = model.center_x();
    longint cy = model.center_y();
    longint step_x = model.step_x();
    longint step_y = unsigned_field(model.regs[ADDR_STEP], 16, 9);
    longint px = m * step_x - cx;
    longint py = r * step_y - cy;
    longint radius_squared = px * px + py * py;
    longint scale = cx * (cx * cx + cy * cy);
    longint dx = px * radius_squared * 9000 / scale + (r * 7 + m * 13 + variant * 29) % 61 - 30;
    longint dy = py * radius_squared * 9000 / scale + (r * 11 + m * 5 + variant * 17) % 53 - 26;
    return {16'(dy), 16'(dx)};
  endfunction

  task automatic load_mesh_rows(int first, int last, int variant);
    for (int r = first; r <= last; r++) begin
      for (int m = 0; m < MESH_COLUMNS; m++) reg_write(mesh_address(r, m), mesh_word(r, m, variant));
    end
  endtask

  // A stable low-pass cascade with a lead section
  task automatic program_servo();
    int coef_x[15] = '{4424, 8848, 4424, 74908, -27054, 98304, -78643, 0, 45875, 0, 52429, 13107, 0, 0, 0};
    int coef_y[15] = '{6240, 12480, 6240, 65536, -24000, 91750, -72090, 0, 39321, 0, 58982, 6554, 0, 0, 0};
    reg_write(ADDR_GYRO_OFFSET_0, 16'(12));
    reg_write(ADDR_GYRO_OFFSET_0 + 1, 16'(-7));
    reg_write(ADDR_GYRO_OFFSET_0 + 2, 16'(3));
    reg_write(ADDR_LEAK_SHIFT, 32'h0_0CA);
    reg_write(ADDR_TARGET_GAIN_X, 16'(3000));
    reg_write(ADDR_TARGET_GAIN_Y, 16'(-2700));
    for (int i = 0; i < 15; i++) begin
      reg_write(ADDR_COEF_X + i, 32'(coef_x[i]));
      reg_write(ADDR_COEF_Y + i, 32'(coef_y[i]));
    end
    reg_write(ADDR_CTRL, 1);
  endtask

  task automatic program_residual(bit [31:0] exposure_delay);
    reg_write(ADDR_EXPOSURE_DELAY, exposure_delay);
    reg_write(ADDR_LENS_GAIN_X, 16'(330));
    reg_write(ADDR_LENS_GAIN_Y, 16'(-290));
    reg_write(ADDR_ANGLE_GAIN_X, 16'(700));
    reg_write(ADDR_ANGLE_GAIN_Y, 16'(-650));
    reg_write(ADDR_ROLL_GAIN, 16'(3000));
  endtask

  // 4K recording: 3,840 pixels on a 120 by 90 mesh
  task automatic program_geometry_4k();
    reg_write(ADDR_ROW_WIDTH, 3840);
    reg_write(ADDR_CENTER, (32'd1080 << 16) | 32'd1920);
    reg_write(ADDR_STEP, (32'd90 << 16) | 32'd120);
    reg_write(ADDR_INV_STEP_X, 559241);
    reg_write(ADDR_INV_STEP_Y, 745654);

    // round(2^24 / 120) needs 18 bits, so the 17-bit field keeps 8,738 and the lanes use that.
    reg_write(ADDR_RECIP_X, 139810);
  endtask

  task automatic read_angles();
    reg_check(ADDR_ANGLE_0);
    reg_check(ADDR_ANGLE_1);
    reg_check(ADDR_ANGLE_2);
    reg_check(ADDR_LENS);
    reg_check(ADDR_STATUS);
  endtask

  task automatic read_all_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_CONFIG);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ROW_COUNT);
    reg_check(ADDR_IDENTITY_COUNT);
    for (int addr = ADDR_ANGLE_0; addr <= ADDR_LENS; addr++) reg_check(addr);
    for (int addr = ADDR_CTRL; addr <= ADDR_RECIP_X; addr++) begin
      if (rw_mask(addr) != 0) reg_check(addr);
    end
  endtask

  // Runs

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";

    // The power runs hold each data input between strobes, as the sensor hub and the resampler do, to keep port noise out of the activity.
    hold_data = test_name == "workload" || test_name == "idle" || test_name == "rec4k30";

    case (test_name)
      "basic":         test_basic();
      "regport":       test_regport();
      "mesh":          test_mesh();
      "servo":         test_servo();
      "reset_compute": test_reset_compute();
      "reset_reg":     test_reset_reg();
      "wake":          test_wake();
      "rows":          test_rows();
      "review":        test_review();
      "workload":      test_workload();
      "idle":          test_idle();
      "rec4k30":       test_rec4k30();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

  initial begin : wall_watchdog
    #2_000_000;
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

  // ID, CONFIG, reset values and one prepared 8K row
  task automatic test_basic();
    int self_checked;
    int self_failures;
    self_failures = self_check(self_checked);
    checks += self_checked;
    if (self_failures != 0) fail($sformatf("reference model self-check: %0d of %0d failed", self_failures, self_checked));
    watchdog_cycles = 100_000;
    power_on();
    read_all_registers();

    program_residual(2000);
    load_mesh_rows(6, 10, 0);
    for (int k = 0; k < 6; k++) begin
      push_hall(hall_word(k), cycle + 50 + k * 700);
      push_gyro(gyro_word(k), cycle + 400 + k * 700);
    end
    wait_streams_idle();
    run_row(1500, START_DELAY_8K, EXPECT_PREPARED);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ROW_COUNT);
    reg_check(ADDR_IDENTITY_COUNT);
    read_angles();
    require(rows_checked == 1, "the prepared row was not checked");

    // Decenter products one below and exactly at the rounding point, on the newest entry
    reg_write(ADDR_ROW_WIDTH, 512);
    reg_write(ADDR_EXPOSURE_DELAY, 0);
    for (int k = 0; k < 8; k++) begin
      int gains[8] = '{1, 3, -5, 77, -1, 1023, 255, -333};
      int gain_x = gains[k];
      int gain_y = gains[7 - k];
      int lens_x = rounding_operand(gain_x, k % 2 == 0 ? 511 : 512, k % 3 == 0);
      int lens_y = rounding_operand(gain_y, k % 2 == 0 ? 512 : 511, k % 3 == 1);
      reg_write(ADDR_LENS_GAIN_X, 16'(gain_x));
      reg_write(ADDR_LENS_GAIN_Y, 16'(gain_y));
      push_hall({16'(lens_y), 16'(lens_x)}, cycle + 10);
      push_gyro(gyro_word(k + 20), cycle + 20);
      wait_streams_idle();
      run_row(1480 + k * 7, START_DELAY_8K, EXPECT_PREPARED);
    end

    // Random gains and positions
    for (int k = 0; k < 8; k++) begin
      reg_write(ADDR_LENS_GAIN_X, 16'(spread(4000)));
      reg_write(ADDR_LENS_GAIN_Y, 16'(spread(1000)));
      reg_write(ADDR_ANGLE_GAIN_X, 16'(spread(8000)));
      reg_write(ADDR_ANGLE_GAIN_Y, 16'(spread(8000)));
      reg_write(ADDR_ROLL_GAIN, 16'(spread(30000)));
      push_hall({16'(spread(2000)), 16'(spread(2000))}, cycle + 10);
      push_gyro({16'(spread(900)), 16'(spread(900)), 16'(spread(900))}, cycle + 20);
      wait_streams_idle();
      run_row(1400 + int'(noise() % 200), START_DELAY_8K, EXPECT_PREPARED);
    end
    require(rows_checked == 17, $sformatf("%0d of 17 rows checked", rows_checked));
  endtask

  // A lens value whose product with an odd gain leaves the given remainder modulo 1024
  function automatic int rounding_operand(int gain, int remainder, bit negative);
    for (int value = 0; value < 1024; value++) begin
      if (((value * gain) & 1023) == remainder) return negative ? value - 1024 : value;
    end
    fail($sformatf("bench: no lens value for gain %0d", gain));
    return 0;
  endfunction

  // Every register written and read back, W1C, unlisted addresses
  task automatic test_regport();
    int unlisted[26] = '{'h0006, 'h0007, 'h000C, 'h000F, 'h0016, 'h001F, 'h002F, 'h003F, 'h004C, 'h004F,
                       'h0050, 'h0100, 'h0800, 'h0FFF, 'h1021, 'h103F, 'h1061, 'h1621, 'h163F, 'h1640,
                       'h1800, 'h1FFF, 'h2000, 'h3000, 'h8000, 'hFFFF};
    int read_only[8] = '{ADDR_ID, ADDR_CONFIG, ADDR_ROW_COUNT, ADDR_IDENTITY_COUNT,
                        ADDR_ANGLE_0, ADDR_ANGLE_1, ADDR_ANGLE_2, ADDR_LENS};
    int corners[7] = '{'h1000, 'h1001, 'h1020, 'h1040, 'h1600, 'h1620, 'h15E0};
    watchdog_cycles = 120_000;
    power_on();

    // Read-write registers with ones, a pattern and zeros
    for (int addr = ADDR_CTRL; addr <= ADDR_RECIP_X; addr++) begin
      if (rw_mask(addr) == 0) continue;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_check(addr);
      reg_write(addr, 32'h5A3C_96E1 ^ (addr * 32'h0101_0101));
      reg_check(addr);
      reg_write(addr, 32'h0);
      reg_check(addr);
    end
    for (int addr = ADDR_CTRL; addr <= ADDR_RECIP_X; addr++) begin
      if (rw_mask(addr) != 0) reg_write(addr, rw_reset_value(addr) ^ (noise() & rw_mask(addr) & 32'h0000_00FF));
    end
    reg_write(ADDR_ROW_WIDTH, 7680);
    reg_write(ADDR_CTRL, 0);
    foreach (corners[i]) reg_write(corners[i], noise());

    // Read-only and unlisted addresses ignore writes
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_check(read_only[i]);
    end
    foreach (unlisted[i]) begin
      reg_check(unlisted[i]);
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_check(unlisted[i]);
    end
    for (int addr = ADDR_CTRL; addr <= ADDR_RECIP_X; addr++) begin
      if (rw_mask(addr) != 0) reg_check(addr);
    end
    foreach (corners[i]) reg_check(corners[i]);

    // Overrun flags, then W1C
    begin
      longint at = soonest() + 4;
      schedule_start(at, EXPECT_IDENTITY);
      schedule_start(at + 100, EXPECT_IGNORED);
      wait_lines_idle();
      at = soonest() + 4;
      schedule_blank(at, 5, EXPECT_TAKEN);
      schedule_blank(at + 20, 6, EXPECT_IGNORED);
      wait_lines_idle();
      wait_cycles(20);
    end
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ROW_COUNT);
    reg_check(ADDR_IDENTITY_COUNT);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFC);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h2);
    reg_check(ADDR_STATUS);

    // Live values read while samples arrive every few cycles
    reg_write(ADDR_GYRO_OFFSET_0, 16'(5));
    for (int k = 0; k < 120; k++) begin
      push_gyro(gyro_word(k) ^ 48'h0000_0000_0F0F, cycle + 10 + k * 7);
      if (k % 3 == 0) push_hall(hall_word(k), cycle + 12 + k * 7);
    end
    for (int k = 0; k < 12; k++) read_angles();
    wait_streams_idle();
    read_angles();
    require(identity_rows_checked == 1, "the identity row was not checked");
  endtask

  // Mesh load at idle, rewritten words, writes during a frame, reads across a preparation
  task automatic test_mesh();
    int offsets[7] = '{-1500, 5, 0, 0, 0, 0, 0};
    longint first_blank;
    int sweep;
    int lead;
    watchdog_cycles = 200_000;
    power_on();
    load_mesh_rows(0, MESH_ROWS - 1, 0);
    for (int r = 0; r < MESH_ROWS; r++) begin
      for (int m = 0; m < MESH_COLUMNS; m++) reg_check(mesh_address(r, m));
    end

    // A rewrite must replace the word, in every bank
    for (int r = 4; r < 6; r++) begin
      for (int m = 10; m < 12; m++) begin
        reg_write(mesh_address(r, m), 32'h5A5A_F0F0);
        reg_write(mesh_address(r, m), 32'hA5A5_0F0F);
        reg_check(mesh_address(r, m));
        reg_write(mesh_address(r, m), mesh_word(r, m, 1));
        reg_check(mesh_address(r, m));
      end
    end

    // Writes during a frame, before and inside the preparations
    program_residual(1500);
    for (int k = 0; k < 6; k++) begin
      push_hall(hall_word(k + 3), cycle + 20 + k * 300);
      push_gyro(gyro_word(k + 3), cycle + 150 + k * 300);
    end
    wait_streams_idle();
    first_blank = soonest() + 2000;
    schedule_rows(first_blank, 900, $size(offsets), ROW_PERIOD_8K, START_DELAY_8K);
    foreach (offsets[k]) begin
      longint at;
      int r = 5 + k % 2;
      int m = (k * 5) % MESH_COLUMNS;

      // Later writes are aimed at the grid pass, which ends when line_ready rises.
      if (k >= 2) offsets[k] = last_warp_ready - 70 + 15 * (k - 2);
      at = first_blank + longint'(k) * ROW_PERIOD_8K + offsets[k];
      wait_until(at);
      reg_write(mesh_address(r, m), mesh_word(r, m, 2 + k) ^ 32'h0140_0280);
    end
    wait_lines_idle();
    foreach (offsets[k]) reg_check(mesh_address(5 + k % 2, (k * 5) % MESH_COLUMNS));
    require(rows_checked == $size(offsets), "frame rows were not all checked");

    // Mesh reads across a preparation
    // Each read starts a fixed number of register cycles (5.5 clk cycles each) after a register-clock edge, and
    // the line_blank comes one cycle later each row, so that over the rows a read meets every cycle from before
    // the line_blank to after line_ready. A compute reset first empties the log, which keeps the preparations
    // and the sweep short, and the mesh survives it.
    compute_reset(8);
    reg_write(ADDR_ROW_WIDTH, 64);
    run_row(920, START_DELAY_8K, EXPECT_PREPARED);
    sweep = int'(last_warp_ready) + 24;
    lead = (sweep - 12) * 2 / 11 + 1;
    for (int k = 0; k < sweep; k++) begin
      @(posedge reg_clk);
      @(negedge clk);
      schedule_blank(soonest() + k, 920 + k % 40, EXPECT_TAKEN);
      repeat (lead) @(negedge reg_clk);
      reg_check(mesh_address(5 + k % 2, k % MESH_COLUMNS));
      while (!ready_valid) @(negedge clk);
      schedule_start(soonest(), EXPECT_PREPARED);
      wait_lines_idle();
    end
    require(rows_checked == $size(offsets) + sweep + 1, $sformatf("%0d of %0d rows checked", rows_checked, $size(offsets) + sweep + 1));
  endtask

  // Servo, then actuator backpressure, each from its own power-on
  task automatic test_servo();
    servo_commands();
    wait_cycles(20);
    servo_backpressure();
    wait_cycles(20);
    servo_saturation();
  endtask

  // Angle integration, servo commands, servo writes during a computation
  task automatic servo_commands();
    int rates[10] = '{32767, -32768, 20000, -20000, 1, -1, 0, 12345, -31000, 32767};
    int commands_before = command_count;
    int clamps_before;
    longint at;
    watchdog_start = cycle;
    watchdog_cycles = 160_000;
    power_on();
    program_servo();

    // Integration with offset and leak, back to back
    for (int k = 0; k < 40; k++) push_gyro({16'(rates[(k + 2) % 10]), 16'(rates[(k + 1) % 10]), 16'(rates[k % 10])}, cycle + 4);
    wait_streams_idle();
    read_angles();
    reg_write(ADDR_GYRO_OFFSET_0, 16'(-32768));
    reg_write(ADDR_GYRO_OFFSET_0 + 1, 16'(32767));
    reg_write(ADDR_GYRO_OFFSET_0 + 2, 16'(-1000));
    reg_write(ADDR_LEAK_SHIFT, 32'h3F1);
    for (int k = 0; k < 40; k++) push_gyro({16'(20000), 16'(-32768), 16'(32767)}, cycle + 4);
    wait_streams_idle();
    read_angles();
    reg_write(ADDR_GYRO_OFFSET_0, 16'(500));
    reg_write(ADDR_GYRO_OFFSET_0 + 1, 16'(-25));
    reg_write(ADDR_GYRO_OFFSET_0 + 2, 16'(-300));
    reg_write(ADDR_LEAK_SHIFT, 32'h111);
    for (int k = 0; k < 24; k++) push_gyro(gyro_word(k), cycle + 4 + k * 3);
    wait_streams_idle();
    read_angles();
    reg_write(ADDR_GYRO_OFFSET_0, 16'(40));
    reg_write(ADDR_GYRO_OFFSET_0 + 2, 16'(0));
    reg_write(ADDR_LEAK_SHIFT, 32'h508);
    for (int k = 0; k < 20; k++) push_gyro(gyro_word(k + 24), cycle + 4 + k * 3);
    wait_streams_idle();
    read_angles();

    // Commands, with gyro samples in the Hall cycle and the cycle before
    for (int k = 0; k < 12; k++) begin
      at = cycle + 200;
      push_hall(hall_word(k), at);
      if (k % 3 == 0) push_gyro(gyro_word(k), at);
      if (k % 3 == 1) push_gyro(gyro_word(k), at - 1);
      wait_streams_idle();
    end
    reg_check(ADDR_LENS);

    // With the servo disabled the samples are only recorded and the filters hold
    reg_write(ADDR_CTRL, 0);
    for (int k = 0; k < 4; k++) begin
      push_hall(hall_word(k + 20), cycle + 30);
      push_gyro(gyro_word(k + 20), cycle + 60);
      wait_streams_idle();
      reg_check(ADDR_LENS);
    end
    push_hall(hall_word(30), cycle + 10);
    push_hall(hall_word(31), cycle + 10);
    wait_streams_idle();
    reg_write(ADDR_CTRL, 1);
    for (int k = 0; k < 4; k++) begin
      push_hall(hall_word(k + 40), cycle + 50);
      wait_streams_idle();
    end

    // Writes requested while a computation runs apply to the next one
    for (int k = 0; k < 3; k++) begin
      int count = hall_count;
      push_hall(hall_word(k + 50), cycle + 20);
      while (hall_count == count) @(negedge clk);
      case (k)
        0: reg_write(ADDR_COEF_X, 32'(90000));
        1: reg_write(ADDR_TARGET_GAIN_Y, 16'(-9000));
        default: reg_write(ADDR_COEF_Y + 8, 32'(-20000));
      endcase
      wait_streams_idle();
      push_hall(hall_word(k + 60), cycle + 20);
      wait_streams_idle();
    end

    // Saturated target and sections, with a random actuator
    reg_write(ADDR_TARGET_GAIN_X, 16'(32767));
    reg_write(ADDR_TARGET_GAIN_Y, 16'(-32768));
    reg_write(ADDR_COEF_X + 5, 32'(131071));
    reg_write(ADDR_COEF_Y + 10, 32'(-131072));
    reg_write(ADDR_LEAK_SHIFT, 0);
    act_mode = 2;
    for (int k = 0; k < 10; k++) begin
      push_gyro({16'(9000), 16'(-30000), 16'(30000)}, cycle + 10);
      push_hall(hall_word(k + 70), cycle + 40);
      wait_streams_idle();
    end
    act_mode = 0;
    read_angles();
    require(command_count - commands_before == 32, $sformatf("%0d of 32 commands checked", command_count - commands_before));

    // Servo group writes requested just after a Hall sample wait for its command
    begin
      int addrs[6] = '{ADDR_TARGET_GAIN_Y, ADDR_GYRO_OFFSET_0 + 1, ADDR_LEAK_SHIFT, ADDR_TARGET_GAIN_X,
                       ADDR_COEF_Y + 6, ADDR_GYRO_OFFSET_0};
      int values[6] = '{-1900, 77, 'h233, 2500, -30000, -12};
      reg_write(ADDR_TARGET_GAIN_X, 16'(4000));
      reg_write(ADDR_TARGET_GAIN_Y, 16'(-3500));
      foreach (addrs[k]) begin
        int count = hall_count;
        push_gyro(gyro_word(k + 80), cycle + 10);
        push_hall(hall_word(k + 80), cycle + 30);
        while (hall_count == count) @(negedge clk);
        reg_write(addrs[k], 32'(values[k]));
        wait_streams_idle();
        push_hall(hall_word(k + 90), cycle + 10);
        wait_streams_idle();
      end
    end
    require(command_count - commands_before == 44, $sformatf("%0d of 44 commands checked", command_count - commands_before));

    // Filter states after a compute reset, then random sections over many commands
    compute_reset(8);
    clamps_before = clamped_commands;
    program_servo();
    for (int k = 0; k < 3; k++) begin
      push_hall(hall_word(k + 200), cycle + 10);
      wait_streams_idle();
    end
    random_servo(6, 200);
    read_angles();
    require(clamped_commands == clamps_before, $sformatf("%0d random commands clamped, none expected", clamped_commands - clamps_before));
    require(command_count - commands_before == 1247, $sformatf("%0d of 1247 commands checked", command_count - commands_before));
  endtask

  // Random coefficients kept well inside stability, so that sums stay clear of saturation
  task automatic random_servo(int sets, int count);
    int limits[5] = '{30000, 22000, 22000, 26000, 12000};
    for (int set = 0; set < sets; set++) begin
      longint at;
      for (int i = 0; i < 15; i++) begin
        reg_write(ADDR_COEF_X + i, 32'(spread(limits[i % 5])));
        reg_write(ADDR_COEF_Y + i, 32'(spread(limits[i % 5])));
      end
      reg_write(ADDR_TARGET_GAIN_X, 16'(spread(3000)));
      reg_write(ADDR_TARGET_GAIN_Y, 16'(spread(3000)));
      at = cycle + 10;
      for (int k = 0; k < count; k++) begin
        push_hall({16'(spread(1500)), 16'(spread(1500))}, at + k * 30);
        if (k % 3 == 0) push_gyro({16'(spread(300)), 16'(spread(300)), 16'(spread(300))}, at + k * 30 + 7);
      end

      // The flag stays clear while the commands run
      while (hall_queue.size() > 0) reg_check(ADDR_STATUS);
      wait_streams_idle();
      reg_check(ADDR_STATUS);
    end
  endtask

  // Compute reset alone, mid-row, mid-preparation and idle
  task automatic test_reset_compute();
    bit [31:0] data;
    bit aborted;
    longint at;
    watchdog_cycles = 250_000;
    power_on();
    program_servo();
    program_residual(1500);
    load_mesh_rows(3, 7, 0);
    for (int k = 0; k < 200; k++) begin
      push_gyro(gyro_word(k), cycle + 100 + k * 311);
      push_hall(hall_word(k), cycle + 150 + k * 523);
    end

    // Mid-row, then a line_blank and a register access in the first cycle out of reset
    at = soonest() + 10;
    schedule_blank(at, 800, EXPECT_TAKEN);
    schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
    while (stream_state != STREAM_ACTIVE) @(negedge clk);
    wait_cycles(1500);
    blank_at_up = 1;
    blank_at_up_row = 900;
    compute_reset(6);
    reg_check(ADDR_ROW_COUNT);
    while (blank_at_up) @(negedge clk);
    schedule_start(up_cycle + START_DELAY_8K, EXPECT_PREPARED);
    read_all_registers();
    wait_lines_idle();
    require(rows_checked == 1 && blank_taken_count == 2, "the row after the reset was not prepared");

    // Mid-preparation, with line pulses during the reset that must be ignored
    program_residual(1500);
    at = soonest() + 10;
    schedule_blank(at, 1000, EXPECT_TAKEN);
    wait_until(at + 60);
    fork
      compute_reset(12);
      begin
        wait_cycles(3);
        schedule_blank(soonest() + 1, 77, EXPECT_ANY);
        schedule_start(soonest() + 4, EXPECT_ANY);
      end
    join
    wait_cycles(10);
    schedule_start(soonest() + 2, EXPECT_IDENTITY);
    wait_lines_idle();
    wait_cycles(500);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ROW_COUNT);
    reg_check(ADDR_IDENTITY_COUNT);
    require(identity_rows_checked == 1, "no identity row after the cut preparation");

    // Reset with the branches idle, then samples and a line_blank in the first cycle out of reset
    gyro_queue.delete();
    hall_queue.delete();
    wait_streams_idle();
    wait_cycles(2000);
    blank_at_up = 1;
    blank_at_up_row = 1050;
    fork
      compute_reset(8);
      begin
        wait_cycles(2);
        push_gyro(gyro_word(999), cycle + 2);
        push_hall(hall_word(999), cycle + 2);
      end
    join
    while (blank_at_up) @(negedge clk);
    wait_cycles(2);
    check(last_gyro_cycle == up_cycle && gyro_count > 0, "gyro sample held through the reset not taken in the first cycle out of it");
    schedule_start(up_cycle + START_DELAY_8K, EXPECT_PREPARED);
    wait_lines_idle();
    reg_check(ADDR_STATUS);
    program_residual(200_000);
    run_row(1100, START_DELAY_8K, EXPECT_PREPARED);

    // A request held across the reset, one made during it, one right after it
    fork
      begin
        reg_access(1, ADDR_EXPOSURE_DELAY, 32'h0001_2345, 0, 1, data, aborted);
      end
      begin
        while (bfm_state != BFM_HOLD) @(negedge clk);
        wait_cycles(5);
        compute_reset(8);
        wait_cycles(200);
        hold_release = 1;
      end
    join
    hold_release = 0;
    reg_check(ADDR_EXPOSURE_DELAY);

    // A write caught by the reset before its acknowledge is performed after the release
    fork
      reg_write(ADDR_ROLL_GAIN, 16'h0555);
      begin
        while (bfm_state != BFM_WAIT_ACK) @(negedge reg_clk);
        @(negedge reg_clk);
        rst_n = 0;
        wait_cycles(10);
        #0.3;
        rst_n = 1;
      end
    join
    reg_check(ADDR_ROLL_GAIN);
    fork
      compute_reset(30);
      begin
        wait_cycles(8);
        reg_write(ADDR_ROLL_GAIN, 16'h0777);
      end
    join
    reg_check(ADDR_ROLL_GAIN);
    compute_reset(6);
    reg_write(ADDR_LENS_GAIN_X, 16'h0123);
    reg_check(ADDR_LENS_GAIN_X);
    read_all_registers();

    // The same reset in test mode, where the pin acts without the synchronizer
    reg_write(ADDR_ANGLE_GAIN_Y, 16'h0456);
    reg_write(ADDR_CTRL, 1);
    test_mode = 1;
    compute_reset(6);
    wait_cycles(4);
    test_mode = 0;
    read_all_registers();
    require(reset_count == 8 && rows_checked >= 3, "resets or rows missing");
    caught_accesses();
  endtask

  // Register accesses caught by a compute reset
  // The reset is asserted every quarter nanosecond from the request to a register cycle past the acknowledge that
  // the same access gets without a reset, and held for the four-cycle minimum and for 40 cycles. A write must read
  // back unless it was acknowledged before the assertion, and a caught read must return the reset value.
  task automatic caught_accesses();
    int hold_cycles[2] = '{4, 40};
    int caught = 0;
    int acknowledged = 0;
    real latency = 0;
    bit [31:0] data;
    bit aborted;

    // Acknowledge without a reset
    for (int we = 0; we < 2; we++) begin
      real requested;
      fork
        reg_access(we, we ? ADDR_CTRL : ADDR_COEF_X, 0, 0, 0, data, aborted);
        begin
          @(posedge reg_req);
          requested = $realtime;
          @(posedge reg_ack);
          if ($realtime - requested > latency) latency = $realtime - requested;
        end
      join
    end

    foreach (hold_cycles[h]) begin
      for (int we = 0; we < 2; we++) begin
        int addr = we ? ADDR_CTRL : ADDR_COEF_X;
        for (int step = 0; 0.1 + 0.25 * step < latency + 5.0; step++) begin
          bit answered;
          reg_write(addr, we ? 32'h0 : 32'h0001_059D);
          fork
            reg_access(we, addr, 32'h1, 1, 0, data, aborted);
            begin
              @(posedge reg_req);
              #(0.1 + 0.25 * step);
              avoid_clock_edge();
              answered = reg_ack || bfm_state != BFM_WAIT_ACK;
              rst_n = 0;
              #(hold_cycles[h] * period_ns + 0.05);
              avoid_clock_edge();
              rst_n = 1;
            end
          join
          check(!aborted, $sformatf("%s of 0x%04h aborted around a compute reset", we ? "write" : "read", addr));
          if (answered) acknowledged++;
          else caught++;
          reg_check(addr);
        end
      end
    end
    $display("note: %0d accesses caught by a compute reset, %0d acknowledged before it, acknowledge %0.3f ns after the request",
             caught, acknowledged, latency);
    require(caught > 0 && acknowledged > 0, "the compute resets did not fall on both sides of the acknowledge");
  endtask

  // Register reset alone while the compute domain runs rows and the servo
  task automatic test_reset_reg();
    bit [31:0] data;
    bit aborted;
    longint first_blank;
    int node_r = 24;
    watchdog_cycles = 120_000;
    power_on();
    program_servo();
    program_residual(2500);
    load_mesh_rows(6, 9, 0);
    reg_write(mesh_address(node_r, 30), 32'h1111_2222);
    reg_write(mesh_address(node_r, 31), 32'h3333_4444);
    for (int k = 0; k < 120; k++) begin
      push_gyro(gyro_word(k), cycle + 100 + k * 401);
      push_hall(hall_word(k), cycle + 130 + k * 613);
    end
    first_blank = soonest() + 200;
    schedule_rows(first_blank, 1300, 9, ROW_PERIOD_8K, START_DELAY_8K);

    // A mesh read waiting for the grid pass when the register reset hits
    wait_until(first_blank + 2 * ROW_PERIOD_8K + 10);
    wait_until(first_blank + 3 * ROW_PERIOD_8K + last_warp_ready - 45);
    fork
      reg_read_raw(mesh_address(7, 3), data, aborted);
      begin
        wait_cycles(22);
        if (bfm_state == BFM_WAIT_ACK) $display("note: mesh read pending at the register reset");
        else $display("note: mesh read not pending at the register reset");
        #0.4;
        reg_rst_n = 0;
        wait_cycles(30);
        @(posedge reg_clk);
        #1.3;
        reg_rst_n = 1;
        reg_write(mesh_address(node_r, 30), 32'h7654_3210);
      end
    join
    check(aborted || data == model.mesh.word[7][3], "mesh read completed with wrong data around the register reset");
    reg_check(mesh_address(node_r, 30));
    read_all_registers();

    // A write cut by the register reset is either performed or not
    wait_until(first_blank + 5 * ROW_PERIOD_8K + 1000);
    fork
      reg_access(1, mesh_address(node_r, 31), 32'hCAFE_F00D, 0, 0, data, aborted);
      begin
        while (bfm_state != BFM_WAIT_ACK) @(negedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 0;
        wait_cycles(25);
        #0.7;
        reg_rst_n = 1;
      end
    join
    reg_read_raw(mesh_address(node_r, 31), data, aborted);
    check(!aborted && (data == 32'hCAFE_F00D || data == 32'h3333_4444),
          $sformatf("write cut by the register reset left %h", data));
    model.write(mesh_address(node_r, 31), data);
    reg_check(mesh_address(node_r, 31));

    // Register reset while the port is idle
    wait_cycles(500);
    reg_rst_n = 0;
    wait_cycles(40);
    reg_rst_n = 1;
    reg_check(ADDR_CTRL);
    read_angles();
    wait_lines_idle();
    require(rows_checked == 9, $sformatf("%0d of 9 rows checked", rows_checked));
    require(command_count >= 10, "too few commands");

    // Register reset with reg_ack high and reg_req still held, then the same in test mode
    for (int mode = 0; mode < 2; mode++) begin
      fork
        reg_access(0, ADDR_CENTER, 0, 0, 1, data, aborted);
        begin
          while (bfm_state != BFM_HOLD) @(negedge reg_clk);
          repeat (3) @(negedge reg_clk);
          check(reg_ack && reg_rdata == model_read(ADDR_CENTER), "held read not acknowledged with its data");
          test_mode = mode;
          hold_in_reset = 1;
          reg_rst_n = 0;
          repeat (5) @(negedge reg_clk);
          hold_in_reset = 0;
          repeat (3) @(negedge reg_clk);
          reg_rst_n = 1;
          repeat (4) @(negedge reg_clk);
          test_mode = 0;
        end
      join
      check(aborted, "held read not abandoned at the register reset");
      reg_check(ADDR_CENTER);
    end

    // Register reset at each register-clock edge of the restart after a compute reset. The host
    // gives up its pending write and leaves other fields on the pins, which must never be performed.
    gyro_queue.delete();
    hall_queue.delete();
    wait_streams_idle();
    for (int k = 0; k < 16; k++) begin
      bit [31:0] roll;
      @(negedge clk);
      #0.21;
      rst_n = 0;
      fork
        reg_access(1, ADDR_ROLL_GAIN, 32'(1000 + k), 0, 0, data, aborted);
        begin
          wait_cycles(14);
          #0.17;
          rst_n = 1;
          repeat (k) @(posedge reg_clk);
          #1.1;
          reg_rst_n = 0;
          reg_req <= 0;
          reg_we <= 1;
          reg_addr <= 16'(ADDR_ANGLE_GAIN_X);
          reg_wdata <= 32'h0000_2A00 + 32'(k);
          repeat (6) @(posedge reg_clk);
          #1.3;
          reg_rst_n = 1;
        end
      join
      reg_check(ADDR_ANGLE_GAIN_X);
      reg_read_raw(ADDR_ROLL_GAIN, roll, aborted);
      check(!aborted && (roll == 0 || roll == 1000 + k), $sformatf("write cut by the register reset left ROLL_GAIN %h", roll));
      model.write(ADDR_ROLL_GAIN, roll);
    end
    read_all_registers();

    // Both resets overlapping, each domain released last in turn
    overlapping_reset(0, 0.7);
    overlapping_reset(0, 23.4);
    overlapping_reset(1, 0.4);
    overlapping_reset(1, 9.6);
    overlapping_reset(1, 17.9);
    overlapping_reset(1, 31.3);
    read_all_registers();
    reset_before_acknowledge();
  endtask

  // Register reset in the last register cycle before an acknowledge
  // Each trial first times the access without a reset, then repeats it from an edge of the same parity, where the
  // two clocks meet at nearly the same phase, and asserts the reset at one point of the register cycle that ends
  // on the edge of the acknowledge. The compute side has then performed the access, and a write must read back.
  task automatic reset_before_acknowledge();
    bit [31:0] data;
    bit aborted;
    for (int k = 0; k < 42; k++) begin
      bit we = k % 2;
      int addr = we ? ADDR_ROLL_GAIN : ADDR_ID;
      bit [31:0] value = 32'(16'(-100 - k));
      real offset = k / 2 == 20 ? 4.997 : 0.003 + 0.25 * (k / 2);
      int hold_cycles = k % 4 < 2 ? 4 : 9;
      longint requested;
      longint latency;

      fork
        reg_access(we, addr, 32'(16'(100 + k)), 1, 0, data, aborted);
        begin
          @(posedge reg_req);
          requested = reg_cycle;
          @(posedge reg_ack);
          latency = reg_cycle - requested;
        end
      join
      while ((reg_cycle + 1 - requested) % 2 != 0) @(negedge reg_clk);

      fork
        begin
          reg_access(we, addr, value, 0, 0, data, aborted);
          check(aborted, "access not given up at the register reset");
          if (we) model.write(addr, value);
          reg_check(addr);
        end
        begin
          @(posedge reg_req);
          #(5.0 * (latency - 1) + offset);
          reg_rst_n = 0;
          #0.001;
          check(!reg_ack && reg_rdata == 0,
                $sformatf("reg_ack %b reg_rdata %h at a register reset %0.3f ns before the acknowledge edge", reg_ack, reg_rdata,
                          5.0 - offset));
          #(5.0 * hold_cycles + 0.7);
          reg_rst_n = 1;
        end
      join
    end
  endtask

  // An ID read requested in the first register cycle after both resets have ended, timed from the later release
  task automatic overlapping_reset(bit compute_last, real gap_ns);
    bit [31:0] data;
    bit aborted;
    longint released;
    longint latency = -1;
    int bound = compute_last ? ACK_AFTER_COMPUTE_RESET : ACK_AFTER_REGISTER_RESET;
    string last = compute_last ? "compute" : "register";

    @(negedge clk);
    rst_n = 0;
    reg_rst_n = 0;
    wait_cycles(40);
    if (compute_last) begin
      reg_rst_n = 1;
      #(gap_ns);
      rst_n = 1;
    end else begin
      rst_n = 1;
      #(gap_ns);
      reg_rst_n = 1;
    end
    released = reg_cycle;

    fork
      reg_read_raw(ADDR_ID, data, aborted);
      begin
        @(posedge reg_ack);
        latency = reg_cycle - released;
      end
    join
    $display("note: first access %0d register cycles after the %s reset ended last", latency, last);
    check(!aborted && data == ID_VALUE, $sformatf("ID read after both resets returned %h", data));
    check(latency > 0 && latency <= bound,
          $sformatf("first access acknowledged %0d register cycles after the %s reset ended last, the bound is %0d", latency, last, bound));
  endtask

  // Actuator held off until the Hall stream stalls, then drained in order
  task automatic servo_backpressure();
    int commands_before = command_count;
    int hall_before = hall_count;
    watchdog_start = cycle;
    watchdog_cycles = 60_000;
    power_on();
    program_servo();
    act_mode = 1;
    for (int k = 0; k < 5; k++) push_hall(hall_word(k), cycle + 10);
    for (int k = 0; k < 10; k++) push_gyro(gyro_word(k), cycle + 50 + k * 300);
    wait_cycles(3500);
    check(hall_count - hall_before == 1 && act_valid && !hall_ready, "Hall stream did not stall behind the actuator");
    act_mode = 0;
    wait_streams_idle();
    check(hall_count - hall_before == 5 && command_count - commands_before == 5, "stalled Hall samples not drained");

    act_mode = 2;
    for (int k = 0; k < 30; k++) push_hall(hall_word(k + 10), cycle + 10);
    for (int k = 0; k < 60; k++) push_gyro(gyro_word(k + 10), cycle + 10 + k * 37);
    wait_streams_idle();
    act_mode = 1;
    push_hall(hall_word(77), cycle + 10);
    push_hall(hall_word(78), cycle + 10);
    wait_cycles(400);
    act_mode = 0;
    wait_streams_idle();
    read_angles();
    require(command_count - commands_before == 37, $sformatf("%0d of 37 commands checked", command_count - commands_before));
  endtask

  // STATUS.servo_saturated from each kind of result, its clearing write and the resets
  task automatic servo_saturation();
    bit [31:0] hall;
    bit [RESULTS-1:0] section_bit;
    int latency;
    watchdog_start = cycle;
    watchdog_cycles = 150_000;
    power_on();
    pass_through_sections();
    reg_write(ADDR_CTRL, 1);

    // Gain products either side of the rounding point, on each axis and of each sign
    reg_write(ADDR_TARGET_GAIN_X, 2048);
    reg_write(ADDR_TARGET_GAIN_Y, 2048);
    move_angles(65534, -65537);
    saturation_case("gain products just inside", 0, 8'h00);
    move_angles(65535, 0);
    saturation_case("gain product x rounding to 32768", 0, 8'h01);
    move_angles(-65538, 65534);
    saturation_case("gain product x rounding to -32769", 0, 8'h01);
    move_angles(0, 65535);
    saturation_case("gain product y rounding to 32768", 0, 8'h10);
    move_angles(-65537, -65538);
    saturation_case("gain product y rounding to -32769", 0, 8'h10);

    // A saturated difference is formed outside the multiply-accumulate
    move_angles(60000, -60000);
    saturation_case("saturated differences", {16'd30000, 16'(-30000)}, 8'h00);

    // Each section output just inside and just outside, on a full-scale input of each sign
    reg_write(ADDR_TARGET_GAIN_X, 0);
    reg_write(ADDR_TARGET_GAIN_Y, 0);
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < 3; s++) begin
        int addr = (a == 0 ? ADDR_COEF_X : ADDR_COEF_Y) + 5 * s;
        section_bit = 0;
        section_bit[4 * a + 1 + s] = 1;
        for (int sign = 0; sign < 2; sign++) begin
          bit [15:0] lens = sign == 0 ? 16'(-32767) : 16'd32767;
          hall = a == 0 ? {16'd0, lens} : {lens, 16'd0};
          reg_write(addr, sign == 0 ? 65537 : 65539);
          saturation_case($sformatf("axis %0d section %0d rounding to %0d", a, s, sign == 0 ? 32767 : -32768), hall, 8'h00);
          reg_write(addr, sign == 0 ? 65538 : 65540);
          saturation_case($sformatf("axis %0d section %0d rounding to %0d", a, s, sign == 0 ? 32768 : -32769), hall, section_bit);
        end
        reg_write(addr, 65536);
      end
    end

    // Two products that clamp only together
    reg_write(ADDR_COEF_X, 60000);
    saturation_case("axis 0 section 0 with one product", {16'd0, 16'(-20000)}, 8'h00);
    reg_write(ADDR_COEF_X + 1, 60000);
    saturation_case("axis 0 section 0 with two products", {16'd0, 16'(-20000)}, 8'h02);
    reg_write(ADDR_COEF_X + 1, 0);

    // A disabled servo only records the sample
    reg_write(ADDR_COEF_X, 65538);
    reg_write(ADDR_CTRL, 0);
    push_hall({16'd0, 16'(-32767)}, cycle + 10);
    wait_streams_idle();
    reg_check(ADDR_STATUS);
    reg_write(ADDR_CTRL, 1);
    reg_write(ADDR_COEF_X, 65536);

    // Clearing writes across the one clamp of a computation, its last result, which comes in the cycle before
    // act_valid rises. From the first trial to the last the write's request moves from after that event to a
    // whole write earlier, one cycle a trial, so that some write is performed in the cycle of the event.
    reg_write(ADDR_COEF_Y + 10, 65538);
    hall = {16'(-32767), 16'd0};
    saturation_case("axis 1 section 2 alone", hall, 8'h80);
    latency = int'(act_rise_cycle - hall_cycle);
    clear_sweep(hall, latency + 2, latency - int'(write_cycles) - 3, 1);

    // The same across a computation in which every result clamps, down to a write ahead of the Hall sample
    for (int s = 0; s < 3; s++) begin
      reg_write(ADDR_COEF_X + 5 * s, 131071);
      reg_write(ADDR_COEF_Y + 5 * s, 131071);
    end
    reg_write(ADDR_TARGET_GAIN_X, 32767);
    reg_write(ADDR_TARGET_GAIN_Y, 32767);
    saturation_case("every result", 0, 8'hFF);
    latency = int'(act_rise_cycle - hall_cycle);
    clear_sweep(0, latency + 2, -int'(write_cycles) - 3, 3);
    $display("note: %0d clearing writes before a clamp event, %0d after, %0d met one and left the flag set in %0d and clear in %0d",
             clears_before_clamp, clears_after_clamp, open_kept + open_cleared, open_kept, open_cleared);
    require(clears_before_clamp > 0 && clears_after_clamp > 0 && open_kept > 0 && open_cleared > 0,
            "the clearing writes did not fall before, after and across the clamp events");

    // A register reset keeps the flag and a compute reset clears it
    push_hall(0, cycle + 10);
    wait_streams_idle();
    reg_check(ADDR_STATUS);
    reg_rst_n = 0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_check(ADDR_STATUS);
    check(model.servo_saturated, "bench: flag not set before the compute reset");
    compute_reset(8);
    reg_check(ADDR_STATUS);

    // A compute reset in the middle of a computation with a clamp
    pass_through_sections();
    reg_write(ADDR_COEF_X, 131071);
    reg_write(ADDR_CTRL, 1);
    begin
      int count = hall_count;
      push_hall({16'd0, 16'(-32767)}, cycle + 10);
      while (hall_count == count) @(negedge clk);
      require(saturation_pending, "the Hall sample before the reset has no clamp");
      wait_cycles(3);
      compute_reset(8);
    end
    reg_check(ADDR_STATUS);
    read_all_registers();
  endtask

  // Every section passes its input through, so that only the results a case aims at can clamp
  task automatic pass_through_sections();
    for (int s = 0; s < 3; s++) begin
      reg_write(ADDR_COEF_X + 5 * s, 65536);
      reg_write(ADDR_COEF_Y + 5 * s, 65536);
    end
  endtask

  // Angles of axes 0 and 1 set by gyro samples, with no offset or leak
  task automatic move_angles(longint angle_x, longint angle_y);
    longint x = model.angle[0];
    longint y = model.angle[1];
    while (x != angle_x || y != angle_y) begin
      longint step_x = clamp(angle_x - x, -32767, 32767);
      longint step_y = clamp(angle_y - y, -32767, 32767);
      push_gyro({16'd0, 16'(step_y), 16'(step_x)}, cycle + 4);
      x += step_x;
      y += step_y;
    end
    wait_streams_idle();
    check(model.angle[0] == angle_x && model.angle[1] == angle_y, "bench: angles not set for a saturation case");
  endtask

  // One Hall sample with the given clamps, and STATUS read from the second cycle of act_valid. A flag that
  // was set is then written with 0 in bit 5, which must leave it, and cleared.
  task automatic saturation_case(string name, bit [31:0] hall, bit [RESULTS-1:0] expected);
    int count = command_count;
    push_hall(hall, cycle + 10);
    while (command_count == count) @(negedge clk);
    require(model.clamped_results == expected, $sformatf("%s: clamps %b, %b intended", name, model.clamped_results, expected));
    wait_until(act_rise_cycle + 1);
    reg_check(ADDR_STATUS);
    wait_streams_idle();
    if (expected != 0) begin
      reg_write(ADDR_STATUS, 32'h0);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'hFFFF_FFDF);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h20);
      reg_check(ADDR_STATUS);
    end
  endtask

  // Clearing writes aimed a given number of cycles after the Hall handshake
  // The handshake is taken to come in the cycle after the sample is offered, so the offsets reached are listed
  // with their outcome (s set and z clear for certain, k set and c clear where the write met a clamp event).
  task automatic clear_sweep(bit [31:0] hall, int first, int last, int step);
    int lead = (first + 8) * 2 / 11 + 2;
    int reached[int];
    string outcomes = "";
    for (int offset = first; offset >= last; offset -= step) begin
      longint request;
      longint offered;
      int kept_before = open_kept;
      int cleared_before = open_cleared;
      @(posedge reg_clk);
      request = longint'($floor(($realtime + 5.0 * lead - 0.5) / period_ns)) + 1;
      @(negedge clk);
      offered = request - offset - 1;
      if (offered < cycle + 2) fail($sformatf("bench: Hall sample for offset %0d due in the past", offset));
      push_hall(hall, offered);
      repeat (lead) @(negedge reg_clk);
      reg_write(ADDR_STATUS, 32'h20);
      wait_streams_idle();
      reg_check(ADDR_STATUS);
      reached[int'(clear_request_cycle - hall_cycle)] = 1;
      outcomes = {outcomes, $sformatf(" %0d%s", clear_request_cycle - hall_cycle,
                                      open_kept > kept_before ? "k" : open_cleared > cleared_before ? "c" :
                                      model.servo_saturated ? "s" : "z")};
      reg_write(ADDR_STATUS, 32'h20);
      reg_check(ADDR_STATUS);
    end
    $display("note: clearing writes, request cycles after the Hall handshake, act_valid %0d cycles after it:%s",
             act_rise_cycle - hall_cycle, outcomes);
    for (int offset = first - 1; offset > last && step == 1; offset--) begin
      check(reached.exists(offset), $sformatf("bench: no clearing write reached offset %0d", offset));
    end
  endtask

  // Gyro samples at irregular spacing, with a Hall sample now and then
  task automatic fill_log(int count);
    longint at = cycle + 10;
    for (int k = 0; k < count; k++) begin
      at += 2 + (k * 7) % 23;
      push_gyro(gyro_word(100 + k), at);
      if (k % 40 == 0) push_hall(hall_word(100 + k), at);
    end
    wait_streams_idle();
  endtask

  // Rows before the oldest usable entry and between the two oldest, then across the SRAM wrap and between the newest,
  // and last one on the newest entry
  task automatic log_rows(int first_row, bit all_cases);
    int cases = all_cases ? 5 : 3;
    for (int k = 0; k < cases; k++) begin
      longint blank_at = soonest() + 400;
      int kind = (k == cases - 1) ? 4 : k;
      int count = model.log_count();
      int first = model.first_usable();
      int wrap = 511 - int'(model.log_total - count);
      int index = (kind == 1) ? first : (kind == 2) ? wrap : count - 2;
      longint gap = model.log_entries[index + 1].ts - model.log_entries[index].ts;
      bit [31:0] delay = blank_at - model.log_entries[index].ts - gap / 3;
      if (kind == 0) delay = blank_at - model.log_entries[first].ts + 50;
      if (kind == 4) delay = blank_at - model.log_entries[count - 1].ts;
      if (kind == 2 && (wrap < first || wrap > count - 2)) fail("bench: the usable entries do not hold the SRAM wrap");
      reg_write(ADDR_EXPOSURE_DELAY, delay);
      wait_cycles(20);
      schedule_blank(blank_at, first_row + k, EXPECT_TAKEN);
      schedule_start(blank_at + START_DELAY_8K, EXPECT_PREPARED);
      wait_lines_idle();
    end
  endtask

  // Rows at the edges of the log, the mesh and the roll range
  task automatic test_rows();
    longint at;
    int newest;
    longint roll_gain;
    watchdog_cycles = 260_000;
    power_on();
    program_residual(0);
    load_mesh_rows(0, 1, 0);
    load_mesh_rows(10, 13, 0);
    load_mesh_rows(23, 24, 0);

    // Zero residual with no entry yet, then one entry, then two
    run_row(2000, START_DELAY_8K, EXPECT_PREPARED);
    reg_write(ADDR_ROW_WIDTH, 1024);
    push_hall(hall_word(40), cycle + 10);
    push_gyro(gyro_word(40), cycle + 20);
    wait_streams_idle();
    run_row(2001, START_DELAY_8K, EXPECT_PREPARED);
    at = soonest() + 400;
    reg_write(ADDR_EXPOSURE_DELAY, 32'(at - model.log_entries[0].ts + 100));
    schedule_blank(at, 2002, EXPECT_TAKEN);
    schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
    wait_lines_idle();
    push_hall(hall_word(41), cycle + 10);
    push_gyro(gyro_word(41), cycle + 20);
    wait_streams_idle();
    at = soonest() + 400;
    reg_write(ADDR_EXPOSURE_DELAY, 32'(at - model.log_entries[0].ts - (model.log_entries[1].ts - model.log_entries[0].ts) / 2));
    schedule_blank(at, 2003, EXPECT_TAKEN);
    schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
    wait_lines_idle();
    reg_write(ADDR_EXPOSURE_DELAY, 0);

    // A few entries, with Hall and gyro samples in one cycle and in neighbouring cycles
    at = cycle + 20;
    push_hall(hall_word(1), at);
    push_gyro(gyro_word(1), at);
    push_gyro(gyro_word(2), at + 2);
    push_hall(hall_word(2), at + 40);
    push_gyro(gyro_word(3), at + 41);
    push_gyro(gyro_word(4), at + 1041);
    push_hall(hall_word(3), at + 2000);
    push_gyro(gyro_word(5), at + 2003);
    push_gyro(gyro_word(6), at + 9000);
    wait_streams_idle();
    reg_write(ADDR_ROW_WIDTH, 2560);

    // Before the oldest, after the newest, on an entry, between entries
    for (int k = 0; k < 5; k++) begin
      longint blank_at = soonest() + 400;
      bit [31:0] delay;
      int n = model.log_count();
      case (k)
        0: delay = blank_at - model.log_entries[0].ts + 777;
        1: delay = 0;
        2: delay = blank_at - model.log_entries[2].ts;
        3: delay = blank_at - model.log_entries[3].ts - (model.log_entries[4].ts - model.log_entries[3].ts) * 2 / 7;
        default: delay = blank_at - model.log_entries[n - 1].ts + 4321;
      endcase
      reg_write(ADDR_EXPOSURE_DELAY, delay);
      wait_cycles(20);
      schedule_blank(blank_at, 2040 + k * 30, EXPECT_TAKEN);
      schedule_start(blank_at + START_DELAY_8K, EXPECT_PREPARED);
      wait_lines_idle();
    end

    // Roll 0 and plus or minus 0.3 degrees on the newest entry
    reg_write(ADDR_ROW_WIDTH, 7680);
    reg_write(ADDR_EXPOSURE_DELAY, 0);
    newest = model.log_count() - 1;
    for (int k = 0; k < 3; k++) begin
      roll_gain = (k == 0) ? 0 : ((k == 1) ? 172 : -172) * 65536 / model.log_entries[newest].value[4];
      reg_write(ADDR_ROLL_GAIN, 16'(roll_gain));
      run_row(2160 - k * 37, START_DELAY_8K, EXPECT_PREPARED);
    end

    // Rows 0 and 4,319 at plus and minus 40 rows of decenter
    reg_write(ADDR_LENS_GAIN_Y, 16'(1311));
    for (int k = 0; k < 2; k++) begin
      push_hall({16'(k == 0 ? 2000 : -2000), 16'(300)}, cycle + 10);
      push_gyro(gyro_word(10 + k), cycle + 20);
      wait_streams_idle();
      run_row(0, START_DELAY_8K, EXPECT_PREPARED);
      run_row(4319, START_DELAY_8K, EXPECT_PREPARED);
    end

    // Horizontal decenter of two and a half columns either way
    reg_write(ADDR_LENS_GAIN_Y, 16'(-290));
    reg_write(ADDR_LENS_GAIN_X, 16'(13107));
    for (int k = 0; k < 2; k++) begin
      push_hall({16'(-700), 16'(k == 0 ? 3000 : -3000)}, cycle + 10);
      push_gyro(gyro_word(12 + k), cycle + 20);
      wait_streams_idle();
      run_row(2100, START_DELAY_8K, EXPECT_PREPARED);
    end

    // Saturated shift
    reg_write(ADDR_LENS_GAIN_X, 16'(330));
    reg_write(ADDR_ANGLE_GAIN_X, 16'(32767));
    reg_write(ADDR_ANGLE_GAIN_Y, 16'(-32768));
    for (int k = 0; k < 12; k++) push_gyro({16'(0), 16'(-30000), 16'(30000)}, cycle + 10);
    wait_streams_idle();
    run_row(2222, START_DELAY_8K, EXPECT_PREPARED);
    reg_write(ADDR_ANGLE_GAIN_X, 16'(2000));
    reg_write(ADDR_ANGLE_GAIN_Y, 16'(-650));

    // Fractions across a large step between two entries, on narrow rows
    reg_write(ADDR_LENS_GAIN_X, 16'(32767));
    reg_write(ADDR_ROW_WIDTH, 256);
    push_hall({16'(-1000), 16'(-30000)}, cycle + 10);
    push_gyro({16'(30000), 16'(-30000), 16'(30000)}, cycle + 20);
    push_hall({16'(1000), 16'(30000)}, cycle + 40);
    push_gyro({16'(30000), 16'(30000), 16'(-30000)}, cycle + 1017);
    wait_streams_idle();
    newest = model.log_count() - 1;
    for (int k = 0; k < 10; k++) begin
      longint blank_at = soonest() + 400;
      reg_write(ADDR_EXPOSURE_DELAY, 32'(blank_at - model.log_entries[newest - 1].ts - 1 - k * 97));
      wait_cycles(20);
      schedule_blank(blank_at, 1950 + k, EXPECT_TAKEN);
      schedule_start(blank_at + START_DELAY_8K, EXPECT_PREPARED);
      wait_lines_idle();
    end

    // Roll across its range, clamped at both ends, on the newest entry
    reg_write(ADDR_LENS_GAIN_X, 16'(330));
    reg_write(ADDR_EXPOSURE_DELAY, 0);
    for (int k = 0; k < 10; k++) begin
      int phi[10] = '{-20000, -16384, -12345, -7001, -2899, 2899, 7001, 12345, 16384, 20000};
      reg_write(ADDR_ROLL_GAIN, 16'(longint'(phi[k]) * 65536 / model.log_entries[newest].value[4]));
      run_row(k % 2 == 0 ? 0 : 60, START_DELAY_8K, EXPECT_PREPARED);
    end
    reg_write(ADDR_ROLL_GAIN, 16'(3000));

    // Gyro samples every few cycles while rows are prepared, one of them in the line_blank cycle
    reg_write(ADDR_ROW_WIDTH, 512);
    for (int k = 0; k < 2; k++) begin
      reg_write(ADDR_EXPOSURE_DELAY, k == 0 ? 40 : 0);
      at = soonest() + 300;
      for (int n = 0; n < 120; n++) push_gyro(gyro_word(700 + n), at - 150 + 3 * n);
      schedule_blank(at, 1990 + k, EXPECT_TAKEN);
      schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
      wait_lines_idle();
      wait_streams_idle();
    end

    // A log run past 512 entries, checked at 448 and 449 entries, full, at the first overwrite and further on
    reg_write(ADDR_ROW_WIDTH, 512);
    fill_log(LOG_USABLE - int'(model.log_total));
    log_rows(2006, 0);
    fill_log(1);
    log_rows(2009, 0);
    fill_log(LOG_DEPTH - int'(model.log_total));
    reg_check(ADDR_STATUS);
    log_rows(2012, 0);
    fill_log(1);
    reg_check(ADDR_STATUS);
    log_rows(2015, 0);
    fill_log(150);
    log_rows(2018, 1);
    fill_log(300);
    log_rows(2023, 0);
    reg_check(ADDR_STATUS);
    require(rows_checked == 61, $sformatf("%0d of 61 rows checked", rows_checked));

    // Four entries after a compute reset, 100 cycles apart, with angles 1,000 to 4,000 and only the angle gains set
    compute_reset(8);
    load_mesh_rows(5, 6, 0);
    reg_write(ADDR_LENS_GAIN_X, 0);
    reg_write(ADDR_LENS_GAIN_Y, 0);
    reg_write(ADDR_ANGLE_GAIN_X, 16'(1024));
    reg_write(ADDR_ANGLE_GAIN_Y, 16'(1024));
    reg_write(ADDR_ROLL_GAIN, 0);
    for (int k = 0; k < 4; k++) push_gyro({16'd0, 16'd1000, 16'd1000}, cycle + 20 + 100 * k);
    wait_streams_idle();
    span_rows();
    require(rows_checked == 71, $sformatf("%0d of 71 rows checked", rows_checked));
  endtask

  // Exposure times about 2^31 cycles before and after the entries
  // Each case gives the exposure time from one entry and the entry that the rule takes. Where d(e) changes sign
  // between two entries because it wraps, the end tests still decide, and an exposure time just past 2^31 cycles
  // from the oldest entry counts as on its other side.
  task automatic span_rows();
    longint half = longint'(1) << 31;
    int anchors[10] = '{1, 0, 0, 3, 3, 0, 0, 0, 3, 3};
    longint offsets[10] = '{-half - 50, -half + 1, -half, -half + 1, -half, half - 1, half, half + 1, half - 1, half};
    int entries[10] = '{0, 0, 3, 0, 0, 3, 3, 0, 0, 0};
    require(model.log_count() == 4 && model.log_entries[3].value[2] == 4000, "bench: the four entries are not logged");
    foreach (anchors[k]) begin
      longint blank_at = soonest() + 400;
      bit [31:0] exposure = model.log_entries[anchors[k]].ts + 32'(offsets[k]);
      bit [43:0] first_pixel;
      reg_write(ADDR_EXPOSURE_DELAY, 32'(blank_at) - exposure);
      wait_cycles(20);
      schedule_blank(blank_at, 1000, EXPECT_TAKEN);
      while (!ready_valid) @(negedge clk);
      check(preparation_row.motion.value[2] == model.log_entries[entries[k]].value[2],
            $sformatf("bench: the model takes angle %0d at e%0d %s %0d cycles, the rule takes e%0d", preparation_row.motion.value[2],
                      anchors[k], offsets[k] < 0 ? "-" : "+", offsets[k] < 0 ? -offsets[k] : offsets[k], entries[k]));
      schedule_start(soonest(), EXPECT_PREPARED);
      wait_lines_idle();
      first_pixel = stream_rows[0].pixel(0);
      $display("note: exposure time ts(e%0d) %s %0d: values of e%0d, pixel 0 (%0d, %0d)", anchors[k], offsets[k] < 0 ? "-" : "+",
               offsets[k] < 0 ? -offsets[k] : offsets[k], entries[k], $signed(first_pixel[21:0]), $signed(first_pixel[43:22]));
    end
  endtask

  // Line timing from idle and the overrun rules
  task automatic test_review();
    longint at;
    longint last_beat;
    watchdog_cycles = 160_000;
    power_on();
    program_residual(900);
    load_mesh_rows(0, 2, 0);
    for (int k = 0; k < 4; k++) push_gyro(gyro_word(k), cycle + 10 + k * 250);
    push_hall(hall_word(4), cycle + 300);
    wait_streams_idle();

    // First row after a long idle period at 8K60
    wait_cycles(20_000);
    at = soonest() + 2;
    schedule_rows(at, 0, 2, ROW_PERIOD_8K, START_DELAY_8K);
    wait_lines_idle();
    $display("note: 8K60 from idle: warp_ready_cycles %0d", last_warp_ready);

    // line_blank during a preparation, line_start while streaming and on coord_last
    at = soonest() + 2;
    schedule_blank(at, 2, EXPECT_TAKEN);
    schedule_blank(at + 20, 99, EXPECT_IGNORED);
    schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
    schedule_start(at + START_DELAY_8K + 1000, EXPECT_IGNORED);
    schedule_blank(at + START_DELAY_8K + 2500, 3, EXPECT_TAKEN);
    while (stream_state != STREAM_ACTIVE) @(negedge clk);
    last_beat = stream_first_cycle + stream_beats - 1;
    schedule_start(last_beat, EXPECT_IGNORED);
    schedule_start(last_beat + 1, EXPECT_PREPARED);
    wait_lines_idle();
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 3);
    reg_check(ADDR_STATUS);

    // Two line_blanks without a line_start, then the second row streams
    at = soonest() + 2;
    schedule_blank(at, 10, EXPECT_TAKEN);
    wait_lines_idle();
    wait_cycles(100);
    run_row(11, START_DELAY_8K, EXPECT_PREPARED);

    // Registers written during a preparation belong to the next row
    at = soonest() + 2;
    schedule_blank(at, 14, EXPECT_TAKEN);
    schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
    wait_until(at + 1);
    reg_write(ADDR_ROW_WIDTH, 6000);
    reg_write(ADDR_ANGLE_GAIN_X, 16'(-1200));
    wait_lines_idle();
    run_row(15, START_DELAY_8K, EXPECT_PREPARED);
    reg_write(ADDR_ROW_WIDTH, 7680);
    reg_write(ADDR_ANGLE_GAIN_X, 16'(700));

    // An early line_start gives an identity row, then the prepared row streams
    at = soonest() + 2;
    schedule_blank(at, 12, EXPECT_TAKEN);
    schedule_blank(at + 15, 55, EXPECT_IGNORED);
    schedule_start(at + 30, EXPECT_IDENTITY);
    wait_lines_idle();
    schedule_start(soonest() + 5, EXPECT_PREPARED);
    while (stream_state != STREAM_ACTIVE) @(negedge clk);
    reg_check(ADDR_STATUS);

    // An identity row takes ROW_WIDTH as it stands at line_start
    reg_write(ADDR_ROW_WIDTH, 1000);
    while (stream_state != STREAM_IDLE) @(negedge clk);
    at = soonest() + 2;
    schedule_start(at, EXPECT_IDENTITY);
    schedule_blank(at + 100, 13, EXPECT_TAKEN);
    wait_cycles(110);
    reg_check(ADDR_STATUS);
    wait_lines_idle();
    reg_write(ADDR_ROW_WIDTH, 7680);
    reg_check(ADDR_IDENTITY_COUNT);
    reg_check(ADDR_ROW_COUNT);

    // The narrowest rows, and the widest, whose last segment runs past its node
    for (int k = 0; k < 3; k++) begin
      reg_write(ADDR_ROW_WIDTH, k == 0 ? lanes : k == 1 ? 2 * lanes : 8192);
      run_row(16 + k, START_DELAY_8K, EXPECT_PREPARED);
      if (k == 0) begin
        schedule_start(soonest() + 2, EXPECT_IDENTITY);
        wait_lines_idle();
      end
    end
    reg_write(ADDR_ROW_WIDTH, 7680);

    // First row after a long idle period at 4K30
    program_geometry_4k();
    wait_cycles(15_000);
    at = soonest() + 2;
    schedule_rows(at, 0, 2, ROW_PERIOD_4K, START_DELAY_4K);
    wait_lines_idle();
    $display("note: 4K30 from idle: warp_ready_cycles %0d", last_warp_ready);
    reg_check(ADDR_STATUS);
    require(rows_checked == 13 && identity_rows_checked == 3, $sformatf("%0d of 13 rows checked", rows_checked));
  endtask

  // Sensor streams at their rates, after a short start-up burst that fills the log
  task automatic start_sensors(longint start, longint length);
    for (int k = 0; k < 16; k++) push_gyro(gyro_word(k), start - 8000 + k * 500);
    for (longint t = 0; t <= length; t += GYRO_PERIOD) push_gyro(gyro_word(int'(t / 1000)), start + t);
    for (longint t = 0; t <= length; t += HALL_PERIOD) push_hall(hall_word(int'(t / 1000)), start + 100 + t);
  endtask

  // Power window
  // Power is averaged over each power run's steady state only, marked here. The activity
  // harness stops its dump at an edge of power_window, and the power script reads these lines.
  bit     power_window = 0;
  longint power_window_start = 0;

  task automatic open_power_window(longint at);
    wait_until(at);
    if (cycle != at) fail($sformatf("bench: power window due at cycle %0d opens late", at));
    power_window_start = cycle;
    $display("POWER WINDOW opens at cycle %0d, %0.3f ns", cycle, $realtime);
    power_window = 1;
  endtask

  task automatic close_power_window(longint at);
    wait_until(at);
    if (cycle != at) fail($sformatf("bench: power window due to close at cycle %0d closes late", at));
    $display("POWER WINDOW closes at cycle %0d, %0.3f ns, %0d cycles", cycle, $realtime, cycle - power_window_start);
    power_window = 0;
  endtask

  // 8K60 full load
  task automatic test_workload();
    longint start;
    longint first_blank;
    int rows = 35;
    watchdog_cycles = 190_000;
    power_on();
    program_servo();
    start = cycle + 10_000;
    start_sensors(start, GYRO_PERIOD + 2000);
    program_residual(4000);
    load_mesh_rows(10, 13, 0);
    wait_until(start - 100);
    first_blank = soonest() + 2;
    schedule_rows(first_blank, 2000, rows, ROW_PERIOD_8K, START_DELAY_8K);

    // The window runs from the second row's blanking to the last row's, so that its row
    // periods all look alike. An 8K row's stream runs into the next row's blanking, and the
    // first row has no stream before it, nor the last a row after it.
    open_power_window(first_blank + ROW_PERIOD_8K);
    close_power_window(first_blank + longint'(rows - 1) * ROW_PERIOD_8K);
    wait_lines_idle();
    wait_streams_idle();
    read_angles();
    require(rows_checked == rows, $sformatf("%0d of %0d rows checked", rows_checked, rows));
    require(command_count == 3, $sformatf("%0d of 3 commands checked", command_count));
  endtask

  // Camera open, no frames, servo holding the lens
  task automatic test_idle();
    longint start;
    watchdog_cycles = 300_000;
    power_on();
    program_servo();
    start = cycle + 200;
    for (int k = 0; k < 3; k++) push_gyro(gyro_word(k), start + k * GYRO_PERIOD);
    for (int k = 0; k < 5; k++) push_hall(hall_word(k), start + 100 + k * HALL_PERIOD);

    // One gyro period from the first sample after configuration, with no register access,
    // and the reads one period later.
    open_power_window(start);
    close_power_window(start + GYRO_PERIOD);
    wait_until(start + GYRO_PERIOD + HALL_PERIOD + 1000);
    read_angles();
    wait_streams_idle();
    read_angles();
    require(command_count == 5 && gyro_count == 3, "commands or gyro samples missing");
  endtask

  // 4K30 recording
  task automatic test_rec4k30();
    longint start;
    longint first_blank;
    int rows = 10;
    watchdog_cycles = 200_000;
    power_on();
    program_servo();
    start = cycle + 10_000;
    start_sensors(start, GYRO_PERIOD + 2000);
    program_residual(4000);
    program_geometry_4k();
    load_mesh_rows(10, 13, 0);
    wait_until(start - 100);
    first_blank = soonest() + 2;
    schedule_rows(first_blank, 1000, rows, ROW_PERIOD_4K, START_DELAY_4K);

    // As at 8K60, the window runs from the second row's blanking to the last row's.
    open_power_window(first_blank + ROW_PERIOD_4K);
    close_power_window(first_blank + longint'(rows - 1) * ROW_PERIOD_4K);
    wait_lines_idle();
    wait_streams_idle();
    read_angles();
    require(rows_checked == rows, $sformatf("%0d of %0d rows checked", rows_checked, rows));
    require(command_count == 3, $sformatf("%0d of 3 commands checked", command_count));
  endtask

  // Accesses to a stopped control branch

  localparam int WAKE_GYRO = 0;
  localparam int WAKE_HALL = 1;
  localparam int WAKE_READ = 2;
  localparam int WAKE_WRITE = 3;
  localparam int WAKE_MESH = 4;
  localparam int WAKE_ROW = 5;
  localparam int WAKE_KINDS = 6;
  // Longer than QUIET_LIMIT, so that the readies are checked low at the end of every quiet period
  localparam int QUIET_CYCLES = 500;

  string wake_context = "";
  int    rows_expected = 0;
  int    commands_expected = 0;

  function automatic string wake_name(int kind);
    case (kind)
      WAKE_GYRO:  return "gyro sample";
      WAKE_HALL:  return "Hall sample";
      WAKE_READ:  return "register read";
      WAKE_WRITE: return "register write";
      WAKE_MESH:  return "mesh write";
      WAKE_ROW:   return "row";
      default:    return "nothing";
    endcase
  endfunction

  // No stream, register or line traffic for the quiet period
  task automatic wait_quiet();
    longint checked;
    wait_streams_idle();
    wait_lines_idle();
    while (reg_ops.size() > 0 || access_active || bfm_state != BFM_IDLE || reg_req || reg_ack) @(negedge clk);
    checked = quiet_checks;
    wait_cycles(QUIET_CYCLES);
    check(quiet_checks > checked, "quiet period ended before the stream readies were checked");
  endtask

  // The partner kind, which may run alongside, picks a register that the two can share.
  function automatic int wake_read_address(int partner);
    case (partner)
      WAKE_GYRO:  return ADDR_ANGLE_0;
      WAKE_HALL:  return ADDR_LENS;
      WAKE_WRITE: return ADDR_TARGET_GAIN_X;
      WAKE_MESH:  return ADDR_ANGLE_2;
      WAKE_ROW:   return ADDR_STATUS;
      default:    return ADDR_ANGLE_1;
    endcase
  endfunction

  // A row-group write must not meet a line_blank, and a servo-group write must not meet a Hall sample.
  function automatic int wake_write_address(int partner);
    case (partner)
      WAKE_ROW:  return ADDR_TARGET_GAIN_Y;
      WAKE_HALL: return ADDR_ROLL_GAIN;
      -1:        return ADDR_EXPOSURE_DELAY;
      default:   return ADDR_ROLL_GAIN;
    endcase
  endfunction

  // One access that starts in the next cycle, checked before the task returns. Called at a falling edge of clk.
  task automatic wake_access(int kind, int partner, int k);
    longint offered = cycle + 2;
    int previous_count;
    int addr;
    case (kind)
      WAKE_GYRO: begin
        previous_count = gyro_count;
        push_gyro(gyro_word(300 + k), offered);
        while (gyro_count == previous_count && cycle < offered + 40) @(negedge clk);
        check(gyro_count == previous_count + 1 && last_gyro_cycle <= offered + 1,
              $sformatf("gyro sample offered in cycle %0d not taken by the next cycle (%s)", offered, wake_context));
      end
      WAKE_HALL: begin
        bit enabled = model.servo_enable();
        previous_count = hall_count;
        push_hall(hall_word(300 + k), offered);
        while (hall_count == previous_count && cycle < offered + 40) @(negedge clk);
        check(hall_count == previous_count + 1 && last_hall_cycle <= offered + 1,
              $sformatf("Hall sample offered in cycle %0d not taken by the next cycle (%s)", offered, wake_context));
        while (servo_busy && cycle < offered + 400) @(negedge clk);
        if (enabled) commands_expected++;
        check(command_count == commands_expected,
              $sformatf("%0d of %0d commands checked after the Hall sample of cycle %0d (%s)", command_count, commands_expected,
                        offered, wake_context));
      end
      WAKE_READ: begin
        reg_check(wake_read_address(partner));
      end
      WAKE_WRITE: begin
        addr = wake_write_address(partner);
        reg_write(addr, addr == ADDR_TARGET_GAIN_Y ? 32'(16'(-2700 + 17 * k)) :
                        addr == ADDR_EXPOSURE_DELAY ? 32'(1200 + 3 * k) : 32'(16'(2500 + 61 * k)));
        reg_check(addr);
      end
      WAKE_MESH: begin
        int r = 5 + k % 4;
        int m = (k * 7) % MESH_COLUMNS;
        reg_write(mesh_address(r, m), mesh_word(r, m, 3 + k));
        reg_check(mesh_address(r, m));
      end
      WAKE_ROW: begin
        rows_expected++;
        schedule_blank(offered, 1000 + (k * 53) % 400, EXPECT_TAKEN);
        schedule_start(offered + START_DELAY_8K, EXPECT_PREPARED);
        wait_lines_idle();
        check(rows_checked == rows_expected,
              $sformatf("%0d of %0d rows checked after the line_blank of cycle %0d (%s)", rows_checked, rows_expected, offered,
                        wake_context));
      end
      default: fail($sformatf("bench: no access of kind %0d", kind));
    endcase
  endtask

  // How far into the first access the second one starts
  function automatic int wake_delay(int first, int second);
    case (first)
      WAKE_GYRO: return second % 3;
      WAKE_HALL: return 3 + 13 * second;
      WAKE_ROW:  return second % 2 == 0 ? 20 + 40 * second : START_DELAY_8K + 200 + 300 * second;
      default:   return 4 + 11 * second;
    endcase
  endfunction

  task automatic register_reset_quiet();
    wait_quiet();
    reg_rst_n = 0;
    repeat (6) @(negedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1;
  endtask

  task automatic read_line_counts();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_ROW_COUNT);
    reg_check(ADDR_IDENTITY_COUNT);
  endtask

  task automatic test_wake();
    int k = 0;
    longint at;
    longint last_beat;
    int identity_expected;
    watchdog_cycles = 300_000;
    power_on();
    program_servo();
    program_residual(1200);
    load_mesh_rows(5, 8, 0);
    for (int n = 0; n < 8; n++) push_gyro(gyro_word(n), cycle + 20 + n * 150);
    for (int n = 0; n < 3; n++) push_hall(hall_word(n), cycle + 90 + n * 400);
    wait_streams_idle();
    commands_expected = command_count;
    rows_expected = rows_checked;

    // Each kind alone
    for (int kind = 0; kind < WAKE_KINDS; kind++) begin
      wait_quiet();
      wake_context = $sformatf("%s after a quiet period", wake_name(kind));
      wake_access(kind, -1, k++);
      read_angles();
    end

    // Each kind in the middle of another
    for (int first = 0; first < WAKE_KINDS; first++) begin
      for (int second = 0; second < WAKE_KINDS; second++) begin
        int delay = wake_delay(first, second);
        if (first == second) continue;
        wait_quiet();
        wake_context = $sformatf("%s after a quiet period, %s %0d cycles later", wake_name(first), wake_name(second), delay);
        fork
          wake_access(first, second, k);
          begin
            wait_cycles(delay);
            wake_access(second, first, k + 1);
          end
        join
        k += 2;
        read_angles();
      end
    end

    // Each kind in the first cycle after a register reset, then all at once
    for (int kind = 0; kind < WAKE_KINDS; kind++) begin
      register_reset_quiet();
      wake_context = $sformatf("%s in the first cycle after a register reset", wake_name(kind));
      wake_access(kind, -1, k++);
      read_angles();
    end
    register_reset_quiet();
    wake_context = "gyro and Hall samples, a row and a register read in the first cycle after a register reset";
    fork
      wake_access(WAKE_GYRO, WAKE_HALL, k);
      wake_access(WAKE_HALL, WAKE_GYRO, k + 1);
      wake_access(WAKE_ROW, WAKE_READ, k + 2);
      wake_access(WAKE_READ, WAKE_ROW, k + 3);
    join
    k += 4;
    read_angles();

    // Two line events close together: a row start and a line_start overrun
    identity_expected = identity_rows_checked;
    for (int gap = 1; gap <= 3; gap += 2) begin
      wait_quiet();
      at = soonest();
      schedule_start(at, EXPECT_IDENTITY);
      schedule_start(at + gap, EXPECT_IGNORED);
      identity_expected++;
      wait_lines_idle();
      read_line_counts();
      reg_write(ADDR_STATUS, 3);
      reg_check(ADDR_STATUS);
    end

    // A line_blank taken and one ignored, then a line_blank late in a preparation
    wait_quiet();
    at = soonest();
    schedule_blank(at, 1234, EXPECT_TAKEN);
    schedule_blank(at + 2, 1235, EXPECT_IGNORED);
    schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
    rows_expected++;
    wait_lines_idle();
    read_line_counts();
    reg_write(ADDR_STATUS, 3);
    wait_quiet();
    at = soonest();
    schedule_blank(at, 1236, EXPECT_TAKEN);
    schedule_blank(at + last_warp_ready - 30, 1237, EXPECT_IGNORED);
    schedule_start(at + START_DELAY_8K, EXPECT_PREPARED);
    rows_expected++;
    wait_lines_idle();
    read_line_counts();
    reg_write(ADDR_STATUS, 3);

    // A line_start overrun long into a row, then a row start in the cycle after coord_last
    wait_quiet();
    schedule_start(soonest(), EXPECT_IDENTITY);
    while (stream_state != STREAM_ACTIVE) @(negedge clk);
    last_beat = stream_first_cycle + stream_beats - 1;
    schedule_start(stream_first_cycle + 1000, EXPECT_IGNORED);
    schedule_start(last_beat + 1, EXPECT_IDENTITY);
    identity_expected += 2;
    wait_lines_idle();
    read_line_counts();
    reg_write(ADDR_STATUS, 3);
    reg_check(ADDR_STATUS);
    check(identity_rows_checked == identity_expected,
          $sformatf("%0d of %0d identity rows checked", identity_rows_checked, identity_expected));

    // A LEAK_SHIFT write, then a gyro sample after a quiet period
    for (int n = 0; n < 2; n++) begin
      reg_write(ADDR_LEAK_SHIFT, n == 0 ? 32'h123 : 32'h0);
      wait_quiet();
      wake_context = $sformatf("gyro sample after a quiet period that follows a LEAK_SHIFT write of %0h", n == 0 ? 'h123 : 0);
      wake_access(WAKE_GYRO, -1, k++);
      read_angles();
    end

    // Samples held through a compute reset asserted while the branch is stopped, with a line_blank and a
    // register read in the first cycle out of it. The reset clears CTRL, so the Hall sample is only recorded.
    for (int n = 0; n < 2; n++) begin
      int gyro_before;
      int hall_before;
      wait_quiet();
      @(negedge clk);
      push_gyro(gyro_word(500 + n), cycle + 2);
      push_hall(hall_word(500 + n), cycle + 2);
      @(negedge clk);
      gyro_before = gyro_count;
      hall_before = hall_count;
      #0.21;
      rst_n = 0;
      blank_at_up = 1;
      blank_at_up_row = 1100 + 97 * n;
      wait_cycles(6 + 3 * n);
      #0.17;
      rst_n = 1;
      reg_check(n == 0 ? ADDR_ROW_WIDTH : ADDR_LENS);
      while (blank_at_up) @(negedge clk);
      check(gyro_count == gyro_before + 1 && last_gyro_cycle == up_cycle,
            $sformatf("gyro sample held through the compute reset not taken in the first cycle out of it (cycle %0d)", up_cycle));
      check(hall_count == hall_before + 1 && last_hall_cycle == up_cycle,
            $sformatf("Hall sample held through the compute reset not taken in the first cycle out of it (cycle %0d)", up_cycle));
      schedule_start(up_cycle + START_DELAY_8K, EXPECT_PREPARED);
      rows_expected = rows_checked + 1;
      wait_lines_idle();
      check(rows_checked == rows_expected, "row prepared from the first cycle after the compute reset not checked");
      read_angles();
    end

    // Register accesses in the first register cycle after a compute reset, released at six phases of reg_clk
    for (int n = 0; n < 6; n++) begin
      wait_quiet();
      @(posedge reg_clk);
      wait_cycles(n);
      #0.21;
      rst_n = 0;
      wait_cycles(6);
      #0.17;
      rst_n = 1;
      wake_context = $sformatf("%s in the first register cycle after a compute reset", wake_name(WAKE_READ + n % 3));
      wake_access(WAKE_READ + n % 3, -1, k++);
      read_angles();
    end

    // The servo again after the reset cleared it
    program_servo();
    commands_expected = command_count;
    wait_quiet();
    wake_context = "Hall sample after a quiet period that follows a compute reset";
    wake_access(WAKE_HALL, -1, k++);
    wait_quiet();
    wake_context = "gyro and Hall samples in one cycle after a quiet period";
    fork
      wake_access(WAKE_GYRO, WAKE_HALL, k);
      wake_access(WAKE_HALL, WAKE_GYRO, k + 1);
    join
    read_all_registers();
    require(command_count == commands_expected && command_count == 18, $sformatf("%0d of 18 commands checked", command_count));
    require(rows_checked == rows_expected && rows_checked == 17, $sformatf("%0d of 17 rows checked", rows_checked));
  endtask

endmodule
