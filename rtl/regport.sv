// Register port crossing between reg_clk and clk
//
// The register side registers the host's request and holds its address and data while the
// request level is high. The compute side synchronizes that level, takes the held fields,
// runs one access on the register file and raises its acknowledge level, which is
// synchronized back to drive reg_ack and reg_rdata. After its own reset the compute side
// holds a restart level until the register side echoes it, and takes no request until the
// echo has fallen again. The register side raises a request only while the compute side is
// seen idle, which also holds off new accesses after a register-side reset. The compute
// side runs on the control branch, and its two synchronizers on the free-running clock, so
// that a request is seen while that branch is stopped and opens it.
module regport (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_compute_reset,
  input  logic        clk,
  input  logic        clk_control,
  input  logic        reset,
  output logic        request_seen,
  output logic        regport_active,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // register side
  logic        reg_reset_local;
  logic        request;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        ack_seen;
  logic        busy_seen;
  logic        restart_seen;
  logic        restart_echo;
  logic        compute_idle;
  logic        acknowledge;
  logic        ack_pin;
  logic [31:0] rdata_pin;

  // compute side
  logic        reset_local;
  logic        take;
  logic        busy;
  logic        ack;
  logic        restart;
  logic        restart_pending;
  logic        echo_seen;
  logic [31:0] rdata_hold;

  always_ff @(posedge reg_clk)
    reg_reset_local <= reg_reset;

  // Host fields load only while the request level is low, so they stay fixed under it.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      host_we <= reg_we;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // Levels back from the compute side
  sync_bit u_ack_sync (
    .clk (reg_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_bit u_busy_sync (
    .clk (reg_clk),
    .d   (busy),
    .q   (busy_seen)
  );

  sync_bit u_restart_sync (
    .clk (reg_clk),
    .d   (restart),
    .q   (restart_seen)
  );

  // Request level
  // The request rises only once the compute side is seen with no access open, so that after
  // a register-side reset an access taken before it completes first. It falls only on the
  // acknowledge, and the pin handshake runs on its own, so a host that drops reg_req early
  // cannot cut an access short on the compute side.
  assign compute_idle = !busy_seen && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset_local)
      request <= 1'b0;
    else if (request && ack_seen)
      request <= 1'b0;
    else if (reg_req && !ack_pin && compute_idle)
      request <= 1'b1;
  end

  // Restart echo
  always_ff @(posedge reg_clk) begin
    if (reg_reset_local)
      restart_echo <= 1'b0;
    else
      restart_echo <= restart_seen;
  end

  // Acknowledge at the pins
  // No acknowledge passes from the assertion of a compute reset on, because the access it
  // closes may have been undone. The compute reset's own synchronizer on reg_clk asserts at
  // once and is released two edges after the pin, by when the acknowledge synchronizer holds
  // the cleared level and the restart level is seen. Read data is taken from the holding
  // register as the acknowledge rises, and the holding register does not change until the
  // compute side takes another request.
  assign acknowledge = request && ack_seen && !restart_seen && !reg_compute_reset;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ack_pin <= 1'b0;
      rdata_pin <= '0;
    end else if (acknowledge) begin
      ack_pin <= 1'b1;
      rdata_pin <= rdata_hold;
    end else if (!reg_req) begin
      ack_pin <= 1'b0;
      rdata_pin <= '0;
    end
  end

  // The pins close on the register reset itself, which asserts with no clock.
  assign reg_ack = ack_pin & ~reg_reset;
  assign reg_rdata = rdata_pin & {32{~reg_reset}};

  // compute side

  always_ff @(posedge clk_control)
    reset_local <= reset;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_bit u_echo_sync (
    .clk (clk),
    .d   (restart_echo),
    .q   (echo_seen)
  );

  assign take = request_seen && !busy && !restart && !restart_pending && !echo_seen && !reset_local;

  assign regport_active = reset_local | busy | ack | restart | restart_pending | access_valid;

  // Access sequence
  always_ff @(posedge clk_control) begin
    if (reset_local) begin
      busy <= 1'b0;
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
      if (take)
        busy <= 1'b1;
      if (busy && !ack && access_done)
        ack <= 1'b1;
      if (ack && !request_seen) begin
        busy <= 1'b0;
        ack <= 1'b0;
      end
    end
  end

  // Restart after a compute reset
  // The request seen here may belong to an access that was performed before the reset and
  // whose acknowledge is still on its way, so no access is taken until the register side has
  // seen the restart and let its echo fall, by which time that acknowledge has drained. The
  // restart is a four-phase handshake of its own: it rises only while the echo is low and
  // falls only on the echo, so an echo left over from an earlier reset cannot end it.
  always_ff @(posedge clk_control) begin
    if (reset_local)
      restart_pending <= 1'b1;
    else if (restart && echo_seen)
      restart_pending <= 1'b0;
  end

  always_ff @(posedge clk_control) begin
    if (restart && echo_seen)
      restart <= 1'b0;
    else if ((reset_local || restart_pending) && !echo_seen)
      restart <= 1'b1;
  end

  // Access fields, held until access_done
  always_ff @(posedge clk_control) begin
    if (take) begin
      access_we <= host_we;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  always_ff @(posedge clk_control) begin
    if (busy && !ack && access_done)
      rdata_hold <= access_rdata;
  end

endmodule
