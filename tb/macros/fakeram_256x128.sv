// Behavioural model of the 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Power-up contents are arbitrary in silicon; zero keeps reads of unwritten words known.
  initial begin
    for (int i = 0; i < 256; i++)
      mem[i] = '0;
    rd_out = '0;
  end

  // Read returns the old word on a write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
