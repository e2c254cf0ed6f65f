// Grid unit side of the preparation handshake, on the unit's own clock
module handshake_grid (
  input  logic        clk,
  input  logic        reset,
  input  logic        residual_done,
  input  logic [4:0]  grid_row,
  input  logic [16:0] grid_fv,
  input  logic [7:0]  grid_col_offset,
  input  logic [15:0] grid_fu,
  input  logic        write_half,
  input  logic        mesh_req,
  input  logic        mesh_we,
  input  logic [4:0]  mesh_row,
  input  logic [5:0]  mesh_col,
  input  logic [31:0] mesh_wdata,
  output logic        bad
);

  logic        grid_done;
  logic        mesh_ack;
  logic [31:0] mesh_rdata;
  logic        warp_write;
  logic [5:0]  warp_write_addr;
  logic [63:0] warp_write_data;

  grid u_grid (.*);

  // one and two edges back
  logic past_reset;
  logic past2_reset;
  logic past_residual_done;
  logic past_grid_done;

  always_ff @(posedge clk) begin
    past_reset         <= reset;
    past2_reset        <= past_reset;
    past_residual_done <= residual_done;
    past_grid_done     <= grid_done;
  end

  // done moves only to the residual unit's done, and to zero after a reset
  wire guarantee = past2_reset ? !grid_done
                               : grid_done == past_grid_done || grid_done == past_residual_done;

  wire lemma_reset = u_grid.reset_local == past_reset;

  assign bad = !(guarantee && lemma_reset);

endmodule
