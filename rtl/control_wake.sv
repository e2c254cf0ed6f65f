// Control branch enable
// The control branch runs while a stream offers a sample, the synchronized register
// request is high, the residual unit waits for a log read, a line event is about to be
// raised or a control unit has work in flight, and for four cycles after a compute reset.
module control_wake (
  input  logic clk,
  input  logic reset,
  input  logic gyro_valid,
  input  logic hall_valid,
  input  logic request_seen,
  input  logic log_read_req,
  input  logic event_next,
  input  logic servo_active,
  input  logic logger_active,
  input  logic regfile_active,
  input  logic regport_active,
  output logic enable_control
);

  localparam logic [2:0] WAKE_CYCLES = 3'd4;

  logic       reset_local;
  logic [2:0] wake_count;
  logic       waking;

  always_ff @(posedge clk)
    reset_local <= reset;

  assign waking = wake_count != 3'd0;

  always_ff @(posedge clk)
    if (reset_local) begin
      wake_count     <= WAKE_CYCLES;
      enable_control <= 1'b1;
    end else begin
      if (waking)
        wake_count <= wake_count - 3'd1;
      enable_control <= waking | gyro_valid | hall_valid | request_seen | log_read_req | event_next
                      | servo_active | logger_active | regfile_active | regport_active;
    end

endmodule
