`timescale 1ns/1ps

// Bit-exact reference model of Ramie-OIS
package ramie_model_pkg;

  // Register map
  localparam int ADDR_ID             = 'h0000;
  localparam int ADDR_CONFIG         = 'h0001;
  localparam int ADDR_CTRL           = 'h0002;
  localparam int ADDR_STATUS         = 'h0003;
  localparam int ADDR_ROW_COUNT      = 'h0004;
  localparam int ADDR_IDENTITY_COUNT = 'h0005;
  localparam int ADDR_ANGLE_0        = 'h0008;
  localparam int ADDR_ANGLE_1        = 'h0009;
  localparam int ADDR_ANGLE_2        = 'h000A;
  localparam int ADDR_LENS           = 'h000B;
  localparam int ADDR_GYRO_OFFSET_0  = 'h0010;
  localparam int ADDR_LEAK_SHIFT     = 'h0013;
  localparam int ADDR_TARGET_GAIN_X  = 'h0014;
  localparam int ADDR_TARGET_GAIN_Y  = 'h0015;
  localparam int ADDR_COEF_X         = 'h0020;
  localparam int ADDR_COEF_Y         = 'h0030;
  localparam int ADDR_EXPOSURE_DELAY = 'h0040;
  localparam int ADDR_LENS_GAIN_X    = 'h0041;
  localparam int ADDR_LENS_GAIN_Y    = 'h0042;
  localparam int ADDR_ANGLE_GAIN_X   = 'h0043;
  localparam int ADDR_ANGLE_GAIN_Y   = 'h0044;
  localparam int ADDR_ROLL_GAIN      = 'h0045;
  localparam int ADDR_CENTER         = 'h0046;
  localparam int ADDR_ROW_WIDTH      = 'h0047;
  localparam int ADDR_STEP           = 'h0048;
  localparam int ADDR_INV_STEP_X     = 'h0049;
  localparam int ADDR_INV_STEP_Y     = 'h004A;
  localparam int ADDR_RECIP_X        = 'h004B;
  localparam int ADDR_MESH           = 'h1000;

  localparam bit [31:0] ID_VALUE = 32'h524F_4953;
  localparam int        REVISION = 1;

  // Multiply-accumulate results of one Hall sample in the order they are formed: bit 4a is target[a] and
  // bit 4a + 1 + s the output of section s
  localparam int RESULTS = 8;

  localparam int MESH_ROWS    = 25;
  localparam int MESH_COLUMNS = 33;
  localparam int WARP_NODES   = 33;
  localparam int LOG_DEPTH    = 512;
  localparam int LOG_USABLE   = 448;

  // Acknowledge after an overlapping reset of both domains, in reg_clk edges after the later release
  localparam int ACK_AFTER_REGISTER_RESET = 11;
  localparam int ACK_AFTER_COMPUTE_RESET  = 14;

  // Arithmetic helpers

  function automatic longint sat(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic bit clamps(longint value, int bits);
    return sat(value, bits) != value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Round half up, then drop k fraction bits.
  function automatic longint round_shift(longint value, int k);
    return (value + (longint'(1) <<< (k - 1))) >>> k;
  endfunction

  function automatic longint signed_field(longint word, int bits);
    longint field = word & ((longint'(1) <<< bits) - 1);
    if (field[bits-1]) field -= longint'(1) <<< bits;
    return field;
  endfunction

  function automatic longint unsigned_field(longint word, int low, int bits);
    return (word >>> low) & ((longint'(1) <<< bits) - 1);
  endfunction

  function automatic longint lerp(longint a, longint b, longint f);
    return a + round_shift((b - a) * f, 16);
  endfunction

  // Register classes

  function automatic bit [31:0] rw_mask(int addr);
    if (addr == ADDR_CTRL) return 32'h0000_0001;
    if (addr >= ADDR_GYRO_OFFSET_0 && addr <= ADDR_GYRO_OFFSET_0 + 2) return 32'h0000_FFFF;
    if (addr == ADDR_LEAK_SHIFT) return 32'h0000_0FFF;
    if (addr == ADDR_TARGET_GAIN_X || addr == ADDR_TARGET_GAIN_Y) return 32'h0000_FFFF;
    if (addr >= ADDR_COEF_X && addr < ADDR_COEF_X + 15) return 32'h0003_FFFF;
    if (addr >= ADDR_COEF_Y && addr < ADDR_COEF_Y + 15) return 32'h0003_FFFF;
    if (addr == ADDR_EXPOSURE_DELAY) return 32'hFFFF_FFFF;
    if (addr >= ADDR_LENS_GAIN_X && addr <= ADDR_ROLL_GAIN) return 32'h0000_FFFF;
    if (addr == ADDR_CENTER) return 32'h1FFF_1FFF;
    if (addr == ADDR_ROW_WIDTH) return 32'h0000_3FFF;
    if (addr == ADDR_STEP) return 32'h01FF_01FF;
    if (addr == ADDR_INV_STEP_X || addr == ADDR_INV_STEP_Y) return 32'h00FF_FFFF;
    if (addr == ADDR_RECIP_X) return 32'h0003_FFFF;
    return 32'h0;
  endfunction

  function automatic bit [31:0] rw_reset_value(int addr);
    case (addr)
      ADDR_CENTER:     return (32'd2160 << 16) | 32'd3840;
      ADDR_ROW_WIDTH:  return 32'd7680;
      ADDR_STEP:       return (32'd180 << 16) | 32'd240;
      ADDR_INV_STEP_X: return 32'd279620;
      ADDR_INV_STEP_Y: return 32'd372827;
      ADDR_RECIP_X:    return 32'd69905;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic bit is_mesh_node(int addr, output int r, output int m);
    r = (addr - ADDR_MESH) / 64;
    m = (addr - ADDR_MESH) % 64;
    return addr >= ADDR_MESH && addr < ADDR_MESH + 64 * MESH_ROWS && m < MESH_COLUMNS;
  endfunction

  function automatic int mesh_address(int r, int m);
    return ADDR_MESH + 64 * r + m;
  endfunction

  function automatic bit is_servo_group(int addr);
    return (addr >= ADDR_GYRO_OFFSET_0 && addr <= ADDR_TARGET_GAIN_Y) ||
           (addr >= ADDR_COEF_X && addr <= ADDR_COEF_Y + 14);
  endfunction

  function automatic bit is_row_group(int addr);
    return addr >= ADDR_EXPOSURE_DELAY && addr <= ADDR_RECIP_X;
  endfunction

  function automatic bit is_live(int addr);
    return addr == ADDR_STATUS || addr == ADDR_ROW_COUNT || addr == ADDR_IDENTITY_COUNT ||
           (addr >= ADDR_ANGLE_0 && addr <= ADDR_LENS);
  endfunction

  // Position log entry, holding lens x, lens y and the three angles
  typedef struct {
    bit [31:0] ts;
    longint    value[5];
  } log_entry_t;

  typedef struct {
    longint value[5];
  } motion_t;

  // Mesh image
  class mesh_image;
    bit [31:0] word[MESH_ROWS][MESH_COLUMNS];

    function mesh_image copy();
      mesh_image other = new();
      other.word = word;
      return other;
    endfunction

    function longint dx(int r, int m);
      return signed_field(word[r][m], 16);
    endfunction

    function longint dy(int r, int m);
      return signed_field(word[r][m] >> 16, 16);
    endfunction
  endclass

  // One output row: the per-row terms, the warp line and the lane arithmetic
  class warp_row;
    bit     identity;
    int     row;
    int     width;
    int     lanes;
    longint center_x;
    longint center_y;
    longint step_x;
    longint recip_x;
    longint term_x;
    longint term_y;
    longint sine;
    longint cosine;
    longint node_dx[WARP_NODES];
    longint node_dy[WARP_NODES];

    // Intermediate values, kept for messages
    motion_t motion;
    longint  dec_x;
    longint  dec_y;
    longint  shift_x;
    longint  shift_y;
    longint  phi;
    longint  mesh_row;
    longint  frac_v;
    longint  column_shift;
    longint  frac_u;

    function warp_row copy();
      warp_row other = new();
      other.identity = identity;
      other.row = row;
      other.width = width;
      other.lanes = lanes;
      other.center_x = center_x;
      other.center_y = center_y;
      other.step_x = step_x;
      other.recip_x = recip_x;
      other.term_x = term_x;
      other.term_y = term_y;
      other.sine = sine;
      other.cosine = cosine;
      other.node_dx = node_dx;
      other.node_dy = node_dy;
      other.motion = motion;
      other.dec_x = dec_x;
      other.dec_y = dec_y;
      other.shift_x = shift_x;
      other.shift_y = shift_y;
      other.phi = phi;
      other.mesh_row = mesh_row;
      other.frac_v = frac_v;
      other.column_shift = column_shift;
      other.frac_u = frac_u;
      return other;
    endfunction

    function int beats();
      return width / lanes;
    endfunction

    // Warp line from the mesh at the decentered row and column
    function void build_warp(mesh_image mesh);
      longint i = mesh_row;
      for (int c = 0; c < WARP_NODES; c++) begin
        longint j = c + column_shift;
        longint fu = frac_u;
        longint top;
        longint bottom;
        if (j < 0) begin
          j = 0;
          fu = 0;
        end
        if (j > 31) begin
          j = 31;
          fu = 65536;
        end
        top = lerp(mesh.dx(i, j), mesh.dx(i, j + 1), fu);
        bottom = lerp(mesh.dx(i + 1, j), mesh.dx(i + 1, j + 1), fu);
        node_dx[c] = lerp(top, bottom, frac_v);
        top = lerp(mesh.dy(i, j), mesh.dy(i, j + 1), fu);
        bottom = lerp(mesh.dy(i + 1, j), mesh.dy(i + 1, j + 1), fu);
        node_dy[c] = lerp(top, bottom, frac_v);
      end
    endfunction

    // Source coordinate of pixel x, {y, x} as two 22-bit fields
    function bit [43:0] pixel(int x);
      longint s;
      longint o;
      longint fx;
      longint dx;
      longint dy;
      longint xr;
      longint coord_x;
      longint coord_y;
      if (identity) begin
        coord_x = longint'(x) * 64;
        coord_y = longint'(row) * 64;
        return {coord_y[21:0], coord_x[21:0]};
      end
      s = (step_x == 0) ? 31 : x / step_x;
      if (s > 31) s = 31;
      o = x - s * step_x;
      fx = (o * recip_x + 128) >> 8;
      if (fx > 65536) fx = 65536;
      dx = lerp(node_dx[s], node_dx[s + 1], fx);
      dy = lerp(node_dy[s], node_dy[s + 1], fx);
      xr = x - center_x;
      coord_x = sat(term_x + round_shift(xr * cosine, 9) + ((dx + 2) >>> 2), 22);
      coord_y = sat(term_y + round_shift(xr * sine, 9) + ((dy + 2) >>> 2), 22);
      return {coord_y[21:0], coord_x[21:0]};
    endfunction

    function string describe();
      if (identity) return $sformatf("identity row %0d width %0d", row, width);
      return {$sformatf("row %0d width %0d: lens (%0d,%0d) angles (%0d,%0d,%0d) ", row, width, motion.value[0],
                        motion.value[1], motion.value[2], motion.value[3], motion.value[4]),
              $sformatf("dec (%0d,%0d) shift (%0d,%0d) phi %0d sin %0d cos %0d ", dec_x, dec_y, shift_x, shift_y,
                        phi, sine, cosine),
              $sformatf("term (%0d,%0d) mesh row %0d fv %0d column shift %0d fu %0d", term_x, term_y, mesh_row,
                        frac_v, column_shift, frac_u)};
    endfunction
  endclass

  // Sine and cosine of a Q1.15 roll angle, saturated to plus or minus 32,767
  function automatic void roll_terms(longint phi, output longint sine, output longint cosine);
    longint p2 = round_shift(phi * phi, 15);
    longint p3 = round_shift(p2 * phi, 15);
    longint p4 = round_shift(p2 * p2, 15);
    sine = clamp(phi - round_shift(p3 * 5461, 15), -32767, 32767);
    cosine = clamp(32768 - ((p2 + 1) >>> 1) + round_shift(p4 * 1365, 15), -32767, 32767);
  endfunction

  // The block as seen at its ports and registers
  class ramie_model;
    int        lanes;
    bit [31:0] regs[int];
    bit        blank_overrun;
    bit        start_overrun;
    bit        servo_saturated;
    bit [RESULTS-1:0] clamped_results;
    int        row_count;
    int        identity_count;

    longint angle[3];
    longint lens_x;
    longint lens_y;
    longint x1[2][3];
    longint x2[2][3];
    longint y1[2][3];
    longint y2[2][3];

    log_entry_t log_entries[$];
    longint     log_total;

    mesh_image mesh;

    function new(int lanes);
      this.lanes = lanes;
      mesh = new();
      reset();
    endfunction

    // Compute reset: every register and state returns to reset, the mesh is kept
    function void reset();
      regs.delete();
      for (int addr = 0; addr < 'h0050; addr++) begin
        if (rw_mask(addr) != 0) regs[addr] = rw_reset_value(addr);
      end
      blank_overrun = 0;
      start_overrun = 0;
      servo_saturated = 0;
      clamped_results = 0;
      row_count = 0;
      identity_count = 0;
      angle = '{0, 0, 0};
      lens_x = 0;
      lens_y = 0;
      for (int a = 0; a < 2; a++) begin
        for (int s = 0; s < 3; s++) begin
          x1[a][s] = 0;
          x2[a][s] = 0;
          y1[a][s] = 0;
          y2[a][s] = 0;
        end
      end
      log_entries.delete();
      log_total = 0;
    endfunction

    // Register fields
    function bit servo_enable();
      return regs[ADDR_CTRL][0];
    endfunction

    function longint gyro_offset(int k);
      return signed_field(regs[ADDR_GYRO_OFFSET_0 + k], 16);
    endfunction

    function int leak_shift(int k);
      return int'(unsigned_field(regs[ADDR_LEAK_SHIFT], 4 * k, 4));
    endfunction

    function longint target_gain(int a);
      return signed_field(regs[ADDR_TARGET_GAIN_X + a], 16);
    endfunction

    function longint coefficient(int a, int s, int n);
      return signed_field(regs[(a == 0 ? ADDR_COEF_X : ADDR_COEF_Y) + 5 * s + n], 18);
    endfunction

    function bit [31:0] exposure_delay();
      return regs[ADDR_EXPOSURE_DELAY];
    endfunction

    function longint gain(int addr);
      return signed_field(regs[addr], 16);
    endfunction

    function longint center_x();
      return unsigned_field(regs[ADDR_CENTER], 0, 13);
    endfunction

    function longint center_y();
      return unsigned_field(regs[ADDR_CENTER], 16, 13);
    endfunction

    function int row_width();
      return int'(unsigned_field(regs[ADDR_ROW_WIDTH], 0, 14));
    endfunction

    function longint step_x();
      return unsigned_field(regs[ADDR_STEP], 0, 9);
    endfunction

    function longint inv_step_x();
      return unsigned_field(regs[ADDR_INV_STEP_X], 0, 24);
    endfunction

    function longint inv_step_y();
      return unsigned_field(regs[ADDR_INV_STEP_Y], 0, 24);
    endfunction

    function longint recip_x();
      return unsigned_field(regs[ADDR_RECIP_X], 0, 18);
    endfunction

    function int log_count();
      return log_entries.size();
    endfunction

    // Index of the oldest entry that a row may use
    function int first_usable();
      return (log_entries.size() > LOG_USABLE) ? log_entries.size() - LOG_USABLE : 0;
    endfunction

    // Register port
    function void write(int addr, bit [31:0] data);
      int r;
      int m;
      if (rw_mask(addr) != 0) begin
        regs[addr] = data & rw_mask(addr);
      end else if (addr == ADDR_STATUS) begin
        if (data[0]) blank_overrun = 0;
        if (data[1]) start_overrun = 0;
        if (data[5]) servo_saturated = 0;
      end else if (is_mesh_node(addr, r, m)) begin
        mesh.word[r][m] = data;
      end
    endfunction

    // Live bits of STATUS come from the line state that the bench observes.
    function bit [31:0] read(int addr, bit line_ready, bit preparing, bit streaming);
      int r;
      int m;
      bit [31:0] word;
      if (rw_mask(addr) != 0) return regs[addr];
      if (is_mesh_node(addr, r, m)) return mesh.word[r][m];
      case (addr)
        ADDR_ID:             return ID_VALUE;
        ADDR_CONFIG:         return {24'd0, 4'(REVISION), 4'(lanes)};
        ADDR_STATUS: begin
          word = 0;
          word[0] = blank_overrun;
          word[1] = start_overrun;
          word[2] = line_ready;
          word[3] = preparing;
          word[4] = streaming;
          word[5] = servo_saturated;
          word[25:16] = 10'(log_count());
          return word;
        end
        ADDR_ROW_COUNT:      return 32'(row_count & 'hFFFF);
        ADDR_IDENTITY_COUNT: return 32'(identity_count & 'hFFFF);
        ADDR_ANGLE_0:        return 32'(angle[0]);
        ADDR_ANGLE_1:        return 32'(angle[1]);
        ADDR_ANGLE_2:        return 32'(angle[2]);
        ADDR_LENS:           return {16'(lens_y), 16'(lens_x)};
        default:             return 32'h0;
      endcase
    endfunction

    // Gyro sample taken at time stamp ts: angles, then one log entry
    function void gyro_sample(bit [47:0] data, bit [31:0] ts);
      log_entry_t entry;
      for (int k = 0; k < 3; k++) begin
        longint rate = signed_field(data[16*k +: 16], 16);
        longint r = sat(rate - gyro_offset(k), 16);
        int shift = leak_shift(k);
        longint leak = (shift == 0) ? 0 : round_shift(angle[k], shift);
        angle[k] = sat(angle[k] + r - leak, 21);
      end
      entry.ts = ts;
      entry.value[0] = lens_x;
      entry.value[1] = lens_y;
      entry.value[2] = angle[0];
      entry.value[3] = angle[1];
      entry.value[4] = angle[2];
      log_entries.push_back(entry);
      if (log_entries.size() > LOG_DEPTH) void'(log_entries.pop_front());
      log_total++;
    endfunction

    // Hall sample: the servo command from the angles before this cycle. clamped_results marks the results
    // that sat16 cut, which the bench turns into STATUS.servo_saturated when the command is offered.
    function bit [31:0] servo_command(bit [31:0] hall_data);
      longint lens[2];
      longint command[2];
      lens[0] = signed_field(hall_data[15:0], 16);
      lens[1] = signed_field(hall_data[31:16], 16);
      clamped_results = 0;
      for (int a = 0; a < 2; a++) begin
        longint product = round_shift(angle[a] * target_gain(a), 12);
        longint target = sat(product, 16);
        longint x = sat(target - lens[a], 16);
        clamped_results[4 * a] = clamps(product, 16);
        for (int s = 0; s < 3; s++) begin
          longint acc = 0;
          longint y;
          acc = sat(acc + coefficient(a, s, 0) * x, 40);
          acc = sat(acc + coefficient(a, s, 1) * x1[a][s], 40);
          acc = sat(acc + coefficient(a, s, 2) * x2[a][s], 40);
          acc = sat(acc + coefficient(a, s, 3) * y1[a][s], 40);
          acc = sat(acc + coefficient(a, s, 4) * y2[a][s], 40);
          clamped_results[4 * a + 1 + s] = clamps(round_shift(acc, 16), 16);
          y = sat(round_shift(acc, 16), 16);
          x2[a][s] = x1[a][s];
          x1[a][s] = x;
          y2[a][s] = y1[a][s];
          y1[a][s] = y;
          x = y;
        end
        command[a] = x;
      end
      return {16'(command[1]), 16'(command[0])};
    endfunction

    function void hall_sample(bit [31:0] hall_data);
      lens_x = signed_field(hall_data[15:0], 16);
      lens_y = signed_field(hall_data[31:16], 16);
    endfunction

    // Camera position at a row's exposure time, from the newest usable entries
    function motion_t motion_at(bit [31:0] ts_blank);
      motion_t result;
      int first = first_usable();
      int last = log_entries.size() - 1;
      bit [31:0] t = ts_blank - exposure_delay();
      int j;
      bit [31:0] gap;
      bit [31:0] elapsed;
      longint f;
      result.value = '{0, 0, 0, 0, 0};
      if (last < 0) return result;
      if (signed'(log_entries[first].ts - t) >= 0) begin
        result.value = log_entries[first].value;
        return result;
      end
      if (signed'(log_entries[last].ts - t) <= 0) begin
        result.value = log_entries[last].value;
        return result;
      end
      j = last - 1;
      while (signed'(log_entries[j].ts - t) > 0) j--;
      gap = log_entries[j+1].ts - log_entries[j].ts;
      elapsed = t - log_entries[j].ts;
      f = (((longint'(elapsed) << 17) / longint'(gap)) + 1) >> 1;
      for (int k = 0; k < 5; k++) begin
        longint v0 = log_entries[j].value[k];
        longint v1 = log_entries[j+1].value[k];
        result.value[k] = v0 + round_shift((v1 - v0) * f, 16);
      end
      return result;
    endfunction

    // Per-row terms at line_blank; the warp line is built later from a mesh image
    function warp_row prepare_row(int row, bit [31:0] ts_blank);
      warp_row w = new();
      longint q;
      longint qx;
      longint yr;
      w.identity = 0;
      w.row = row;
      w.width = row_width();
      w.lanes = lanes;
      w.center_x = center_x();
      w.center_y = center_y();
      w.step_x = step_x();
      w.recip_x = recip_x();
      w.motion = motion_at(ts_blank);

      // Residual shift and roll
      w.dec_x = sat(round_shift(w.motion.value[0] * gain(ADDR_LENS_GAIN_X), 10), 22);
      w.dec_y = sat(round_shift(w.motion.value[1] * gain(ADDR_LENS_GAIN_Y), 10), 22);
      w.shift_x = sat(round_shift(w.motion.value[2] * gain(ADDR_ANGLE_GAIN_X), 10) - w.dec_x, 22);
      w.shift_y = sat(round_shift(w.motion.value[3] * gain(ADDR_ANGLE_GAIN_Y), 10) - w.dec_y, 22);
      w.phi = clamp(round_shift(w.motion.value[4] * gain(ADDR_ROLL_GAIN), 16), -16384, 16384);
      roll_terms(w.phi, w.sine, w.cosine);

      // Per-row terms
      yr = longint'(row) - w.center_y;
      w.term_x = sat(w.center_x * 64 + w.shift_x - round_shift(yr * w.sine, 9), 22);
      w.term_y = sat(w.center_y * 64 + w.shift_y + round_shift(yr * w.cosine, 9), 22);

      // Decentered mesh row
      q = (longint'(row) * 64 + w.dec_y) * inv_step_y();
      w.mesh_row = q >>> 32;
      w.frac_v = (q >>> 16) & 'hFFFF;
      if (w.mesh_row < 0) begin
        w.mesh_row = 0;
        w.frac_v = 0;
      end
      if (w.mesh_row > 23) begin
        w.mesh_row = 23;
        w.frac_v = 65536;
      end

      // Decentered mesh column
      qx = w.dec_x * inv_step_x();
      w.column_shift = qx >>> 32;
      w.frac_u = (qx >>> 16) & 'hFFFF;
      return w;
    endfunction

    function warp_row identity_row(int row);
      warp_row w = new();
      w.identity = 1;
      w.row = row;
      w.width = row_width();
      w.lanes = lanes;
      return w;
    endfunction
  endclass

  // Hand-checked values of the model itself; returns the number of failures
  function automatic int self_check(output int checked);
    int failures = 0;
    longint sine;
    longint cosine;
    ramie_model model;
    warp_row w;
    motion_t m;
    checked = 0;

    // Rounding and saturation
    checked += 6;
    if (round_shift(3, 1) != 2) failures++;
    if (round_shift(-3, 1) != -1) failures++;
    if (round_shift(-5, 2) != -1) failures++;
    if (sat(40000, 16) != 32767) failures++;
    if (sat(-40000, 16) != -32768) failures++;
    if (signed_field(32'h0003_FFFF, 18) != -1) failures++;

    // Roll 0 saturates the cosine, half a radian
    checked += 4;
    roll_terms(0, sine, cosine);
    if (sine != 0 || cosine != 32767) failures++;
    roll_terms(16384, sine, cosine);
    if (sine != 15701 || cosine != 28757) failures++;
    roll_terms(-16384, sine, cosine);
    if (sine != -15701 || cosine != 28757) failures++;
    roll_terms(172, sine, cosine);
    if (sine != 172 || cosine != 32767) failures++;

    // Interpolation endpoints
    checked += 3;
    if (lerp(-1000, 3000, 0) != -1000) failures++;
    if (lerp(-1000, 3000, 65536) != 3000) failures++;
    if (lerp(0, 3, 32768) != 2) failures++;

    // Biquad with c0 of 1.0 passes the error through
    model = new(2);
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < 3; s++) model.write((a == 0 ? ADDR_COEF_X : ADDR_COEF_Y) + 5 * s, 65536);
    end
    model.write(ADDR_CTRL, 1);
    checked += 2;
    if (model.servo_command({16'(-200), 16'(1234)}) != {16'(200), 16'(-1234)}) failures++;
    model.write(ADDR_TARGET_GAIN_X, 16'h8000);
    model.angle[0] = 1000;
    if (model.servo_command(0) != {16'd0, 16'(-8000)}) failures++;

    // Clamps on either side of the rounding point: a gain of one half, then sections of just over 1.0
    model = new(2);
    for (int s = 0; s < 3; s++) begin
      model.write(ADDR_COEF_X + 5 * s, 65536);
      model.write(ADDR_COEF_Y + 5 * s, 65536);
    end
    model.write(ADDR_CTRL, 1);
    model.write(ADDR_TARGET_GAIN_X, 2048);
    model.write(ADDR_TARGET_GAIN_Y, 2048);
    checked += 8;
    model.angle = '{65534, -65537, 0};
    void'(model.servo_command(0));
    if (model.clamped_results != 0) failures++;
    model.angle = '{65535, -65538, 0};
    if (model.servo_command(0) != {16'(-32768), 16'(32767)} || model.clamped_results != 8'h11) failures++;
    model.write(ADDR_TARGET_GAIN_X, 0);
    model.write(ADDR_TARGET_GAIN_Y, 0);
    model.write(ADDR_COEF_X + 5, 65537);
    model.write(ADDR_COEF_Y + 10, 65539);
    void'(model.servo_command({16'd32767, 16'(-32767)}));
    if (model.clamped_results != 0) failures++;
    model.write(ADDR_COEF_X + 5, 65538);
    model.write(ADDR_COEF_Y + 10, 65540);
    if (model.servo_command({16'd32767, 16'(-32767)}) != {16'(-32768), 16'd32767} || model.clamped_results != 8'h84) failures++;

    // A saturated difference is no result of the multiply-accumulate
    model.write(ADDR_COEF_X + 5, 65536);
    model.write(ADDR_COEF_Y + 10, 65536);
    model.write(ADDR_TARGET_GAIN_X, 4096);
    model.angle = '{30000, 0, 0};
    if (model.servo_command({16'd0, 16'(-30000)}) != {16'd0, 16'd32767} || model.clamped_results != 0) failures++;

    // The flag is set by the bench and cleared by a write of 1, never of 0, and by a compute reset
    model.servo_saturated = 1;
    model.write(ADDR_STATUS, 32'hFFFF_FFDF);
    if (model.read(ADDR_STATUS, 0, 0, 0) != 32'h20) failures++;
    model.write(ADDR_STATUS, 32'h20);
    if (model.read(ADDR_STATUS, 0, 0, 0) != 0) failures++;
    model.servo_saturated = 1;
    model.reset();
    if (model.servo_saturated || model.read(ADDR_CONFIG, 0, 0, 0) != 32'h12) failures++;

    // Leak, offset and saturation of the angles
    model = new(2);
    model.write(ADDR_GYRO_OFFSET_0, 16'(-32768));
    model.write(ADDR_LEAK_SHIFT, 12'h200);
    model.angle[2] = 1000;
    model.gyro_sample({16'd0, 16'd0, 16'd32767}, 0);
    checked += 3;
    if (model.angle[0] != 32767) failures++;
    if (model.angle[2] != 750) failures++;
    for (int k = 0; k < 40; k++) model.gyro_sample({16'd0, 16'd0, 16'd32767}, 32'(k + 1));
    if (model.angle[0] != 1048575) failures++;

    // Exposure time interpolation, outside the span and halfway
    model = new(2);
    model.hall_sample({16'd0, 16'd100});
    model.gyro_sample(48'd0, 1000);
    model.hall_sample({16'd0, 16'd300});
    model.gyro_sample(48'd0, 1400);
    model.write(ADDR_EXPOSURE_DELAY, 100);
    checked += 4;
    m = model.motion_at(1400);
    if (m.value[0] != 250) failures++;
    m = model.motion_at(1000);
    if (m.value[0] != 100) failures++;
    m = model.motion_at(1700);
    if (m.value[0] != 300) failures++;
    model.write(ADDR_EXPOSURE_DELAY, 32'hFFFF_FF00);
    m = model.motion_at(1200);
    if (m.value[0] != 300) failures++;

    // A full log leaves its 64 oldest entries out
    model = new(2);
    for (int k = 0; k < LOG_DEPTH; k++) begin
      model.hall_sample({16'd0, 16'(k)});
      model.gyro_sample(48'd0, 32'(10 * k));
    end
    model.write(ADDR_EXPOSURE_DELAY, 10 * LOG_DEPTH);
    checked += 2;
    m = model.motion_at(10 * LOG_DEPTH + 630);
    if (model.log_count() != 512 || m.value[0] != 64) failures++;
    m = model.motion_at(10 * LOG_DEPTH + 645);
    if (m.value[0] != 65) failures++;

    // Reset geometry and mesh row clamps
    model = new(2);
    checked += 5;
    if (model.inv_step_x() != 279620 || model.recip_x() != 69905) failures++;
    w = model.prepare_row(2160, 0);
    if (w.cosine != 32767 || w.term_x != 3840 * 64 || w.term_y != 2160 * 64) failures++;
    if (w.mesh_row != 11 || w.frac_v != 65535) failures++;
    model.write(ADDR_LENS_GAIN_Y, 1024);
    model.hall_sample({16'(-320), 16'd0});
    model.gyro_sample(48'd0, 0);
    w = model.prepare_row(0, 0);
    if (w.mesh_row != 0 || w.frac_v != 0) failures++;
    model.hall_sample({16'(320), 16'd0});
    model.gyro_sample(48'd0, 1);
    w = model.prepare_row(4319, 1);
    if (w.mesh_row != 23 || w.frac_v != 65536) failures++;

    // Lanes with a flat mesh: pixel 0 and the row centre
    model = new(2);
    for (int r = 0; r < MESH_ROWS; r++) begin
      for (int c = 0; c < MESH_COLUMNS; c++) model.mesh.word[r][c] = {16'(8), 16'(-4)};
    end
    w = model.prepare_row(100, 0);
    w.build_warp(model.mesh);
    checked += 3;
    if (w.pixel(3840) != {22'd6406, 22'd245759}) failures++;
    if (w.pixel(0) != {22'd6406, 22'd7}) failures++;
    w = model.identity_row(7);
    if (w.pixel(5) != {22'(7 * 64), 22'(5 * 64)}) failures++;
    return failures;
  endfunction

endpackage
