// Scan flush of the stitched netlist, every chain at once
`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 24;
  localparam int HISTORY = 8192;
  localparam int SEGMENTS = 7;

  logic                clk = 1'b0;
  logic                reg_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire                 gyro_ready;
  wire                 hall_ready;
  wire                 act_valid;
  wire  [31:0]         act_data;
  wire                 reg_ack;
  wire  [31:0]         reg_rdata;
  wire                 line_ready;
  wire                 line_identity;
  wire                 coord_valid;
  wire                 coord_last;
  wire  [87:0]         coord_data;

  ramie_ois dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .gyro_valid    (1'b0),
    .gyro_ready    (gyro_ready),
    .gyro_data     (48'd0),
    .hall_valid    (1'b0),
    .hall_ready    (hall_ready),
    .hall_data     (32'd0),
    .act_valid     (act_valid),
    .act_ready     (1'b0),
    .act_data      (act_data),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .line_blank    (1'b0),
    .line_row      (13'd0),
    .line_start    (1'b0),
    .line_ready    (line_ready),
    .line_identity (line_identity),
    .coord_valid   (coord_valid),
    .coord_last    (coord_last),
    .coord_data    (coord_data),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the scan period, rising at 10t+5
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          first_error [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [HISTORY];

  // Segments of one chain length each: zeros, ones, alternating, pairs, a walking one,
  // a walking zero and a pseudo-random run seeded by the chain's index.
  function automatic logic pattern(int chain, int t);
    int segment;
    int position;
    segment = t / length[chain];
    position = t % length[chain];
    case (segment)
      0: return 1'b0;
      1: return 1'b1;
      2: return position % 2;
      3: return (position / 2) % 2;
      4: return position == 0;
      5: return position != 0;
      6: return lfsr[chain][0];
      default: return 1'b0;
    endcase
  endfunction

  int chains_given;
  int argument;
  int cycles;
  int failed;
  int flops;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("SCAN FLUSH FAIL: the netlist has %0d chains, the bench expects %0d", chains_given, CHAINS);
      $finish;
    end

    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), argument) || argument <= 0) begin
        $display("SCAN FLUSH FAIL: chain %0d has no length", i);
        $finish;
      end
      length[i] = argument;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", i), argument)) begin
        $display("SCAN FLUSH FAIL: chain %0d has no inversion", i);
        $finish;
      end
      invert[i] = argument;
      lfsr[i] = 16'hace1 ^ (16'(i) << 4) ^ 16'(i);
      compared[i] = 0;
      mismatches[i] = 0;
      unknowns[i] = 0;
      first_error[i] = -1;
      cycles = cycles > (SEGMENTS + 1) * length[i] ? cycles : (SEGMENTS + 1) * length[i];
    end
    if (cycles > HISTORY) begin
      $display("SCAN FLUSH FAIL: %0d shift cycles exceed the bench's history", cycles);
      $finish;
    end

    // Shift
    // Each input bit is set 3 ns before the rising edge, and each output is read 1 ns before it.
    for (int t = 0; t < cycles; t++) begin
      #2;
      for (int i = 0; i < CHAINS; i++) begin
        sent[t][i] = t < SEGMENTS * length[i] ? pattern(i, t) : 1'b0;
        if (t / length[i] == 6) begin
          lfsr[i] = {lfsr[i][0], lfsr[i][15:1]} ^ (lfsr[i][0] ? 16'hb400 : 16'h0000);
        end
      end
      scan_in = sent[t];

      #2;
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i] && t < (SEGMENTS + 1) * length[i]) begin
          expected = sent[t - length[i]][i] ^ invert[i];
          compared[i]++;
          if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1) begin
            unknowns[i]++;
          end
          else if (scan_out[i] !== expected) begin
            mismatches[i]++;
          end
          if (scan_out[i] !== expected && first_error[i] < 0) begin
            first_error[i] = t;
          end
        end
      end
      #6;
    end

    // Verdict
    failed = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      flops += length[i];
      if (mismatches[i] || unknowns[i] || compared[i] != SEGMENTS * length[i]) begin
        failed++;
        $display("chain %2d: %3d flops, %4d bits, %4d wrong, %4d unknown, first at shift %0d, FAIL",
                 i, length[i], compared[i], mismatches[i], unknowns[i], first_error[i]);
      end
      else begin
        $display("chain %2d: %3d flops, %4d bits, PASS", i, length[i], compared[i]);
      end
    end
    if (failed) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    else begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    end
    $finish;
  end

endmodule
