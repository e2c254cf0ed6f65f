// Warp line: two halves of 32 entries in one two-clock register file
module ram_warp (
  input  logic        write_clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data)
  );

  // output register at the macro
  always_ff @(posedge read_clk)
    read_pending <= read;

  always_ff @(posedge read_clk)
    if (read_pending)
      read_data <= macro_data;

endmodule
