// Four-state reset check: no control output unknown once reset has acted
`timescale 1ns/100fs

module fourstate_tb;

  parameter real CLK_PERIOD = 0.909;
  parameter real REG_PERIOD = 5.0;
  localparam int CHAINS = 24;
  localparam int RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 15;
  localparam int ACTED_CYCLES = 4;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              reg_rst_n = 1'b0;
  wire               gyro_ready;
  wire               hall_ready;
  wire               act_valid;
  wire  [31:0]       act_data;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire               line_ready;
  wire               line_identity;
  wire               coord_valid;
  wire               coord_last;
  wire  [87:0]       coord_data;
  wire  [CHAINS-1:0] scan_out;

  // Inputs held idle at known values
  ramie_ois dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .gyro_valid    (1'b0),
    .gyro_ready    (gyro_ready),
    .gyro_data     (48'd0),
    .hall_valid    (1'b0),
    .hall_ready    (hall_ready),
    .hall_data     (32'd0),
    .act_valid     (act_valid),
    .act_ready     (1'b1),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // Outputs checked from the fourth rising edge of their clock after the assertion
  int compute_edges = 0;
  int register_edges = 0;
  int unknowns = 0;
  int checks = 0;

  always @(posedge clk) compute_edges++;
  always @(posedge reg_clk) register_edges++;

  task automatic check(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (compute_edges >= ACTED_CYCLES) begin
      check("gyro_ready", gyro_ready);
      check("hall_ready", hall_ready);
      check("act_valid", act_valid);
      check("line_ready", line_ready);
      check("line_identity", line_identity);
      check("coord_valid", coord_valid);
      check("coord_last", coord_last);
      for (int i = 0; i < CHAINS; i++) begin
        check($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_edges >= ACTED_CYCLES) begin
      check("reg_ack", reg_ack);
    end
  end

  // Both resets asserted from the start and released on a falling edge of their own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    #(CLK_PERIOD / 4);

    if (unknowns) begin
      $display("FOURSTATE FAIL: %0d of %0d control output samples unknown", unknowns, checks);
    end
    else if (checks == 0) begin
      $display("FOURSTATE FAIL: no output was sampled");
    end
    else begin
      $display("FOURSTATE PASS: %0d control output samples known over %0d clk and %0d reg_clk cycles",
               checks, compute_edges, register_edges);
    end
    $finish;
  end

endmodule
