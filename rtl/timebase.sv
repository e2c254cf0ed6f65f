// Time stamp counter in compute cycles
module timebase (
  input  logic        clk,
  input  logic        reset,
  output logic [31:0] ts
);

  logic reset_local;

  always_ff @(posedge clk)
    reset_local <= reset;

  always_ff @(posedge clk) begin
    if (reset_local)
      ts <= '0;
    else
      ts <= ts + 32'd1;
  end

endmodule
