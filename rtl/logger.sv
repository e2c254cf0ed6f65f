// Position log
// Entry n goes to log SRAM n mod 2 at address n / 2, so a read of entry e and its
// successor reads both SRAMs in one access. A log write takes both SRAM ports from a
// waiting read for that cycle. The read data arrive two cycles after the access with a
// one-cycle valid pulse, and the next read starts only once the request has been seen low.
module logger (
  input  logic         clk,
  input  logic         reset,
  output logic         logger_active,
  input  logic         log_write,
  input  logic [127:0] log_entry,
  output logic [9:0]   log_count,
  output logic [8:0]   log_next,
  input  logic         log_read_req,
  input  logic [8:0]   log_read_index,
  output logic         log_read_valid,
  output logic [127:0] log_read_data0,
  output logic [127:0] log_read_data1
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Entry count and write pointer
  always_ff @(posedge clk) begin
    if (reset_local) begin
      log_count <= '0;
      log_next <= '0;
    end else if (log_write) begin
      log_next <= log_next + 9'd1;
      if (log_count != 10'd512)
        log_count <= log_count + 10'd1;
    end
  end

  // Read access
  logic       read_busy;
  logic       read_start;
  logic       read_issued;
  logic       read_odd;
  logic [7:0] read_addr_even;
  logic [7:0] read_addr_odd;

  assign read_start = log_read_req & ~read_busy & ~log_write & ~reset_local;
  assign read_addr_odd = log_read_index[8:1];
  assign read_addr_even = log_read_index[0] ? log_read_index[8:1] + 8'd1 : log_read_index[8:1];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      read_busy <= 1'b0;
      read_issued <= 1'b0;
      log_read_valid <= 1'b0;
    end else begin
      read_issued <= read_start;
      log_read_valid <= read_issued;
      if (read_start)
        read_busy <= 1'b1;
      else if (~log_read_req & ~read_issued & ~log_read_valid)
        read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start)
      read_odd <= log_read_index[0];
  end

  // SRAM ports
  logic         write_even;
  logic         write_odd;
  logic [127:0] data_even;
  logic [127:0] data_odd;

  assign write_even = log_write & ~log_next[0];
  assign write_odd = log_write & log_next[0];

  ram_log u_ram_log_0 (
    .clk        (clk),
    .enable     (write_even | read_start),
    .write      (write_even),
    .addr       (log_write ? log_next[8:1] : read_addr_even),
    .write_data (log_entry),
    .read_data  (data_even)
  );

  ram_log u_ram_log_1 (
    .clk        (clk),
    .enable     (write_odd | read_start),
    .write      (write_odd),
    .addr       (log_write ? log_next[8:1] : read_addr_odd),
    .write_data (log_entry),
    .read_data  (data_odd)
  );

  assign logger_active = reset_local | read_busy | read_issued | log_read_valid;

  // Entry e and e + 1 in order
  assign log_read_data0 = read_odd ? data_odd : data_even;
  assign log_read_data1 = read_odd ? data_even : data_odd;

endmodule
