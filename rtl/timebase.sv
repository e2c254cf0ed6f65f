// Time stamp counter in compute cycles
// The low four bits count on every cycle and the upper bits load only on their carry,
// so the upper 28 flops sit behind a clock gate that opens once every 16 cycles.
module timebase (
  input  logic        clk,
  input  logic        reset,
  output logic [31:0] ts
);

  logic reset_local;
  logic carry;

  always_ff @(posedge clk)
    reset_local <= reset;

  assign carry = &ts[3:0];

  always_ff @(posedge clk) begin
    if (reset_local)
      ts[3:0] <= '0;
    else
      ts[3:0] <= ts[3:0] + 4'd1;
  end

  // The reset is part of the enable, so the upper bits clear behind their gate.
  always_ff @(posedge clk) begin
    if (reset_local | carry)
      ts[31:4] <= reset_local ? 28'd0 : ts[31:4] + 28'd1;
  end

endmodule
