// Reset synchronizer, asserted asynchronously and released on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage;
  logic synchronized;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b1;
      synchronized <= 1'b1;
    end else begin
      stage <= 1'b0;
      synchronized <= stage;
    end
  end

  // The pin drives the reset directly in test mode so that scan can control it.
  assign reset = test_mode ? !rst_n : synchronized;

endmodule
