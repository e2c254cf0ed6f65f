// Distortion mesh interpolation into the idle half of the warp line
// A pass walks the 33 warp-line nodes at one node a cycle. Each node reads the
// four corners of its mesh cell in one cycle, one corner from each bank, blends
// them along the row and then between the rows, and every node after the first
// writes the entry that pairs it with the node before. Register-port mesh
// accesses use the banks between passes, one at a time.
module grid (
  input  logic        clk,
  input  logic        reset,
  input  logic        residual_done,
  output logic        grid_done,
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
  output logic        mesh_ack,
  output logic [31:0] mesh_rdata,
  output logic        warp_write,
  output logic [5:0]  warp_write_addr,
  output logic [63:0] warp_write_data
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // pass and mesh access control
  logic       pass_active;
  logic [3:0] mesh_step;
  logic       idle;
  logic       pass_request;
  logic       mesh_pending;
  logic       pass_start;
  logic       mesh_start;
  logic       pass_finish;

  assign idle = !pass_active && mesh_step == 4'b0000;
  assign pass_request = residual_done != grid_done;
  assign mesh_pending = mesh_req != mesh_ack;
  assign pass_start = idle && pass_request;
  assign mesh_start = idle && !pass_request && mesh_pending;
  assign pass_finish = warp_write && warp_write_addr[4:0] == 5'd31;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      pass_active <= 1'b0;
    end
    else if (pass_start) begin
      pass_active <= 1'b1;
    end
    else if (pass_finish) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      grid_done <= 1'b0;
    end
    else if (pass_finish) begin
      grid_done <= residual_done;
    end
  end

  // Steps are issue, access, capture and return, one hot.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      mesh_step <= 4'b0000;
    end
    else begin
      mesh_step <= {mesh_step[2:0], mesh_start};
    end
  end

  // node issue
  logic [5:0]  node;
  logic        issuing;
  logic [10:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      issuing <= 1'b0;
    end
    else if (pass_start) begin
      issuing <= 1'b1;
    end
    else if (node == 6'd32) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      node <= 6'd0;
    end
    else if (issuing) begin
      node <= node + 6'd1;
    end
  end

  // Stages are column, bank inputs, macro output, bank registers, horizontal
  // difference, products and sums, top and bottom, then the same three vertically.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[9:0], issuing};
    end
  end

  // column clamp
  logic signed [8:0] column_sum;
  logic [4:0]        column;
  logic              column_below;
  logic              column_above;

  assign column_sum = $signed({3'b000, node}) + $signed({grid_col_offset[7], grid_col_offset});

  always_ff @(posedge clk) begin
    if (issuing) begin
      if (column_sum < 0) begin
        column <= 5'd0;
      end
      else if (column_sum > 31) begin
        column <= 5'd31;
      end
      else begin
        column <= column_sum[4:0];
      end
      column_below <= column_sum < 0;
      column_above <= column_sum > 31;
    end
  end

  // clamp and parity alongside the bank read
  logic address_below;
  logic address_above;
  logic address_parity;
  logic macro_below;
  logic macro_above;
  logic macro_parity;
  logic read_below;
  logic read_above;
  logic read_parity;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      address_below <= column_below;
      address_above <= column_above;
      address_parity <= column[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      macro_below <= address_below;
      macro_above <= address_above;
      macro_parity <= address_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      read_below <= macro_below;
      read_above <= macro_above;
      read_parity <= macro_parity;
    end
  end

  // Bank 2 * row parity + column parity holds node (r, m) at (r >> 1) * 17 + (m >> 1).
  // Banks of even rows serve row i when i is even and row i + 1 when it is odd, hence the rounded half.
  logic [3:0] row_half_even;
  logic [7:0] row_base_even;
  logic [7:0] row_base_odd;

  assign row_half_even = grid_row[4:1] + {3'b000, grid_row[0]};

  always_ff @(posedge clk) begin
    if (pass_start) begin
      row_base_even <= {row_half_even, 4'b0000} + {4'b0000, row_half_even};
      row_base_odd <= {grid_row[4:1], 4'b0000} + {4'b0000, grid_row[4:1]};
    end
  end

  logic [7:0] mesh_address;
  logic [1:0] mesh_bank;

  always_ff @(posedge clk) begin
    if (mesh_start) begin
      mesh_address <= {mesh_row[4:1], 4'b0000} + {4'b0000, mesh_row[4:1]} + {3'b000, mesh_col[5:1]};
      mesh_bank <= {mesh_row[0], mesh_col[0]};
    end
  end

  // bank inputs
  logic [3:0]       bank_select;
  logic             bank_write;
  logic [3:0][7:0]  bank_addr;
  logic [31:0]      bank_write_data;
  logic [3:0][31:0] bank_data;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      bank_select <= 4'b0000;
      bank_write <= 1'b0;
    end
    else if (stage_valid[0]) begin
      bank_select <= 4'b1111;
      bank_write <= 1'b0;
    end
    else if (mesh_step[0]) begin
      bank_select <= 4'b0001 << mesh_bank;
      bank_write <= mesh_we;
    end
    else begin
      bank_select <= 4'b0000;
      bank_write <= 1'b0;
    end
  end

  // Banks of even columns serve column j + 1 when j is odd.
  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      bank_addr[0] <= row_base_even + {4'b0000, column[4:1]} + {7'b0000000, column[0]};
      bank_addr[1] <= row_base_even + {4'b0000, column[4:1]};
      bank_addr[2] <= row_base_odd + {4'b0000, column[4:1]} + {7'b0000000, column[0]};
      bank_addr[3] <= row_base_odd + {4'b0000, column[4:1]};
    end
    else if (mesh_step[0]) begin
      bank_addr[0] <= mesh_address;
      bank_addr[1] <= mesh_address;
      bank_addr[2] <= mesh_address;
      bank_addr[3] <= mesh_address;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_step[0]) begin
      bank_write_data <= mesh_wdata;
    end
  end

  ram_mesh u_bank_0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write),
    .addr       (bank_addr[0]),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  ram_mesh u_bank_1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write),
    .addr       (bank_addr[1]),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  ram_mesh u_bank_2 (
    .clk        (clk),
    .select     (bank_select[2]),
    .write      (bank_write),
    .addr       (bank_addr[2]),
    .write_data (bank_write_data),
    .read_data  (bank_data[2])
  );

  ram_mesh u_bank_3 (
    .clk        (clk),
    .select     (bank_select[3]),
    .write      (bank_write),
    .addr       (bank_addr[3]),
    .write_data (bank_write_data),
    .read_data  (bank_data[3])
  );

  // mesh access return
  always_ff @(posedge clk) begin
    if (mesh_step[3]) begin
      mesh_rdata <= bank_data[mesh_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      mesh_ack <= 1'b0;
    end
    else if (mesh_step[3]) begin
      mesh_ack <= mesh_req;
    end
  end

  // cell corners
  logic [31:0] top_left;
  logic [31:0] top_right;
  logic [31:0] bottom_left;
  logic [31:0] bottom_right;
  logic [16:0] column_fraction;

  assign top_left = bank_data[{grid_row[0], read_parity}];
  assign top_right = bank_data[{grid_row[0], !read_parity}];
  assign bottom_left = bank_data[{!grid_row[0], read_parity}];
  assign bottom_right = bank_data[{!grid_row[0], !read_parity}];

  always_comb begin
    if (read_below) begin
      column_fraction = 17'd0;
    end
    else if (read_above) begin
      column_fraction = 17'd65536;
    end
    else begin
      column_fraction = {1'b0, grid_fu};
    end
  end

  // horizontal blend
  logic [15:0] top_dx;
  logic [15:0] top_dy;
  logic [15:0] bottom_dx;
  logic [15:0] bottom_dy;
  logic [31:0] top;
  logic [31:0] bottom;

  grid_lerp u_top_dx (
    .clk             (clk),
    .load_difference (stage_valid[3]),
    .load_product    (stage_valid[4]),
    .load_sum        (stage_valid[5]),
    .a               (top_left[15:0]),
    .b               (top_right[15:0]),
    .fraction        (column_fraction),
    .result          (top_dx)
  );

  grid_lerp u_top_dy (
    .clk             (clk),
    .load_difference (stage_valid[3]),
    .load_product    (stage_valid[4]),
    .load_sum        (stage_valid[5]),
    .a               (top_left[31:16]),
    .b               (top_right[31:16]),
    .fraction        (column_fraction),
    .result          (top_dy)
  );

  grid_lerp u_bottom_dx (
    .clk             (clk),
    .load_difference (stage_valid[3]),
    .load_product    (stage_valid[4]),
    .load_sum        (stage_valid[5]),
    .a               (bottom_left[15:0]),
    .b               (bottom_right[15:0]),
    .fraction        (column_fraction),
    .result          (bottom_dx)
  );

  grid_lerp u_bottom_dy (
    .clk             (clk),
    .load_difference (stage_valid[3]),
    .load_product    (stage_valid[4]),
    .load_sum        (stage_valid[5]),
    .a               (bottom_left[31:16]),
    .b               (bottom_right[31:16]),
    .fraction        (column_fraction),
    .result          (bottom_dy)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      top <= {top_dy, top_dx};
      bottom <= {bottom_dy, bottom_dx};
    end
  end

  // vertical blend
  logic [15:0] node_dx;
  logic [15:0] node_dy;

  grid_lerp u_node_dx (
    .clk             (clk),
    .load_difference (stage_valid[7]),
    .load_product    (stage_valid[8]),
    .load_sum        (stage_valid[9]),
    .a               (top[15:0]),
    .b               (bottom[15:0]),
    .fraction        (grid_fv),
    .result          (node_dx)
  );

  grid_lerp u_node_dy (
    .clk             (clk),
    .load_difference (stage_valid[7]),
    .load_product    (stage_valid[8]),
    .load_sum        (stage_valid[9]),
    .a               (top[31:16]),
    .b               (bottom[31:16]),
    .fraction        (grid_fv),
    .result          (node_dy)
  );

  // warp-line write
  logic node_seen;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      node_seen <= 1'b0;
    end
    else if (stage_valid[10]) begin
      node_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      warp_write_data <= {node_dy, node_dx, warp_write_data[63:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      warp_write <= 1'b0;
    end
    else begin
      warp_write <= stage_valid[10] && node_seen;
    end
  end

  // The entry field starts at 31 so that the first write wraps it to entry 0.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      warp_write_addr[4:0] <= 5'd31;
    end
    else if (stage_valid[10] && node_seen) begin
      warp_write_addr <= {write_half, warp_write_addr[4:0] + 5'd1};
    end
  end

endmodule
