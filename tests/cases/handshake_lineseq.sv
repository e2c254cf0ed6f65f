// Line sequencer side of the preparation handshake, as the residual unit sees it through its clock gate
module handshake_lineseq (
  input  logic         clk,
  input  logic         clk_remap,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         line_blank,
  input  logic [12:0]  line_row,
  input  logic         line_start,
  input  logic [31:0]  ts,
  input  logic [9:0]   log_count,
  input  logic [8:0]   log_next,
  input  logic [13:0]  row_width,
  input  logic         residual_move,
  input  logic         grid_move,
  input  logic         mesh_req,
  input  logic         mesh_ack,
  input  logic [21:0]  row_term_x,
  input  logic [21:0]  row_term_y,
  input  logic [15:0]  row_sin,
  input  logic [15:0]  row_cos,
  input  logic [12:0]  row_index,
  input  logic [12:0]  row_center_x,
  input  logic [13:0]  row_width_copy,
  input  logic [8:0]   row_step_x,
  input  logic [17:0]  row_recip_x,
  input  logic [63:0]  warp_read_data,
  output logic         bad
);

  localparam int LANES = 2;

  logic                line_ready;
  logic                line_identity;
  logic                coord_valid;
  logic                coord_last;
  logic [44*LANES-1:0] coord_data;
  logic                enable_residual;
  logic                enable_grid;
  logic                enable_remap;
  logic                prep_req;
  logic [31:0]         blank_ts;
  logic [12:0]         blank_row;
  logic [9:0]          blank_log_count;
  logic [8:0]          blank_log_next;
  logic                write_half;
  logic                residual_done;
  logic                grid_done;
  logic                warp_read;
  logic [5:0]          warp_read_addr;
  logic                status_line_ready;
  logic                status_preparing;
  logic                status_streaming;
  logic                event_blank_overrun;
  logic                event_start_overrun;
  logic                event_row_started;
  logic                event_identity_row;
  logic                event_next;

  lineseq #(
    .LANES (LANES)
  ) u_lineseq (.*);

  // edges of the gated clocks
  // A clock gate passes the edge that ends a cycle when its enable, or scan_en, is high in that cycle.
  wire residual_edge = enable_residual | scan_en;
  wire grid_edge     = enable_grid | scan_en;

  // residual unit's samples, one and two edges back
  logic        residual_past_reset;
  logic        residual_past2_reset;
  logic        residual_past_prep_req;
  logic        residual_past_done;
  logic [12:0] residual_past_blank_row;

  always_ff @(posedge clk)
    if (residual_edge) begin
      residual_past_reset     <= reset;
      residual_past2_reset    <= residual_past_reset;
      residual_past_prep_req  <= prep_req;
      residual_past_done      <= residual_done;
      residual_past_blank_row <= blank_row;
    end

  // grid unit's samples
  logic grid_past_reset;
  logic grid_past2_reset;
  logic grid_past_residual_done;
  logic grid_past_done;

  always_ff @(posedge clk)
    if (grid_edge) begin
      grid_past_reset         <= reset;
      grid_past2_reset        <= grid_past_reset;
      grid_past_residual_done <= residual_done;
      grid_past_done          <= grid_done;
    end

  // The units' done outputs, free within the guarantees proven on each unit: on an edge of its own
  // clock, done may take the request it answers, and is cleared when the edge before sampled a reset.
  always_ff @(posedge clk)
    if (residual_edge)
      residual_done <= residual_past_reset ? 1'b0 : residual_move ? prep_req : residual_done;

  always_ff @(posedge clk)
    if (grid_edge)
      grid_done <= grid_past_reset ? 1'b0 : grid_move ? residual_done : grid_done;

  // reset held for four cycles
  logic       past_reset;
  logic [2:0] reset_length;
  logic [1:0] since_reset;

  always_ff @(posedge clk) begin
    past_reset <= reset;
    if (!reset)
      reset_length <= 3'd0;
    else if (reset_length != 3'd4)
      reset_length <= reset_length + 3'd1;
    if (reset)
      since_reset <= 2'd0;
    else if (since_reset != 2'd3)
      since_reset <= since_reset + 2'd1;
  end

  // A shorter reset can fall entirely in cycles where the residual clock is gated, so the unit
  // would keep its done while the request is cleared. The interface asks for four cycles.
  wire reset_assumed = !past_reset || reset_length == 3'd4 || reset;

  // blank_row and prep_req hold while a preparation is pending
  wire pending   = residual_past_prep_req != residual_past_done && !residual_past_reset && !residual_past2_reset;
  wire guarantee = !residual_edge || !pending
                 || (blank_row == residual_past_blank_row && prep_req == residual_past_prep_req);

  // lemmas
  wire settled = since_reset == 2'd3;

  wire lemma_reset = reset_length != 3'd4 || (u_lineseq.reset_local && !prep_req && !residual_done && !grid_done
    && !u_lineseq.preparing && !u_lineseq.snapshot_wait && !u_lineseq.snapshot_load
    && residual_past_reset && residual_past2_reset && grid_past_reset && grid_past2_reset
    && enable_residual && enable_grid);

  wire lemma_settled = !settled || (!u_lineseq.reset_local
    && !residual_past_reset && !residual_past2_reset && !grid_past_reset && !grid_past2_reset);

  wire lemma_order = !settled || !(grid_done == prep_req && residual_done != prep_req);

  wire lemma_preparing = !settled || grid_done == prep_req || u_lineseq.preparing;

  wire lemma_snapshot = !settled || !(u_lineseq.snapshot_wait || u_lineseq.snapshot_load)
    || (u_lineseq.preparing && residual_done == prep_req && grid_done == prep_req);

  wire lemma_done = !settled || !u_lineseq.prep_done
    || (residual_done == prep_req && grid_done == prep_req && !u_lineseq.snapshot_wait && !u_lineseq.snapshot_load);

  wire lemma_pending = !settled || !pending
    || (residual_edge && blank_row == residual_past_blank_row && prep_req == residual_past_prep_req);

  wire lemmas = lemma_reset && lemma_settled && lemma_order && lemma_preparing && lemma_snapshot && lemma_done
    && lemma_pending;

  logic violated_before;

  always_ff @(posedge clk)
    violated_before <= violated_before || !reset_assumed;

  assign bad = !violated_before && reset_assumed && !(guarantee && lemmas);

endmodule
