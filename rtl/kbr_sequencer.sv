// ============================================================================
// kbr_sequencer.sv
// Group walk, tile slots and drain issue
// ============================================================================

module kbr_sequencer (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               splat_valid,
  output logic               splat_take,
  input  logic               splat_header,
  input  logic               splat_last,
  input  logic               splat_none,
  input  logic [1:0]         splat_gx_lo,
  input  logic [1:0]         splat_gx_hi,
  input  logic [1:0]         splat_gy_lo,
  input  logic [1:0]         splat_gy_hi,
  input  logic signed [39:0] splat_q,
  input  logic               next_load,
  input  logic signed [39:0] next_gx,
  input  logic signed [39:0] next_sx,
  input  logic signed [39:0] next_sy,
  input  logic signed [39:0] next_y1,
  input  logic signed [39:0] next_y2,
  input  logic signed [39:0] next_y3,
  input  logic [15:0]        splat_conic_a,
  input  logic signed [15:0] splat_conic_b,
  input  logic [15:0]        splat_conic_c,
  input  logic signed [17:0] splat_conic_b3,
  input  logic [17:0]        splat_conic_c3,
  input  logic [7:0]         splat_opacity,
  input  logic [23:0]        splat_color,
  input  logic [15:0]        splat_depth,

  output logic               op_valid,
  output logic               op_drain,
  output logic               op_first,
  output logic [5:0]         op_addr,
  output logic signed [39:0] op_q,
  output logic signed [39:0] op_gx,
  output logic signed [39:0] op_y1,
  output logic signed [39:0] op_y2,
  output logic signed [39:0] op_y3,
  output logic [15:0]        op_conic_a,
  output logic signed [15:0] op_conic_b,
  output logic signed [17:0] op_conic_b3,
  output logic [7:0]         op_opacity,
  output logic [23:0]        op_color,
  output logic [15:0]        op_depth,

  output logic               drain_issue,
  output logic               drain_tile_start,
  output logic [15:0]        drain_tile_coord,
  input  logic               drain_room,

  output logic               ev_group_update,
  output logic               ev_drain_stall
);

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // The origin value of a splat's first group comes from the setup's last
  // stage, and the walk flags choose it over the stepped one. Synthesis
  // shares the step adders behind that choice, so the flags are held in one
  // copy per 10 bits to keep them off a buffer tree in front of the carry
  // chains. Every copy takes the same next value.
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = 40 / SLICES;

  logic              walk_started_q;
  logic [SLICES-1:0] started_q;
  logic [SLICES-1:0] lower_row_q;

  // held or fresh term, each slice by its own flag copy
  function automatic logic signed [39:0] pick(
    input logic [SLICES-1:0] held_select,
    input logic signed [39:0] held,
    input logic signed [39:0] fresh
  );
    for (int slice = 0; slice < SLICES; slice++) begin
      pick[slice * SLICE_BITS +: SLICE_BITS] = held_select[slice] ? held[slice * SLICE_BITS +: SLICE_BITS] : fresh[slice * SLICE_BITS +: SLICE_BITS];
    end
  endfunction

  logic [2:0] busy_count_q;
  logic [2:0] closed_count_q;
  logic       drain_last_q;
  logic [1:0] walk_x_q;
  logic [1:0] walk_y_q;
  logic [1:0] group_x;
  logic [1:0] group_y;
  logic       last_group;
  logic       update_ready;
  logic       update_issue;
  logic       slot_free;
  logic       header_take;

  // Drains are spaced by at least one cycle, so the flush writes each
  // drain's two beats before the next one arrives, and the lanes can share
  // one drain blend unit over two cycles.
  assign drain_issue = (closed_count_q != 3'd0) & drain_room & ~drain_last_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drain_issue & drain_last_q));
    end
  end

  assign group_x    = walk_started_q ? walk_x_q : splat_gx_lo;
  assign group_y    = walk_started_q ? walk_y_q : splat_gy_lo;
  assign last_group = (group_x == splat_gx_hi) & (group_y == splat_gy_hi);

  assign update_ready = splat_valid & ~splat_header & ~splat_none;
  assign update_issue = update_ready & ~drain_issue;
  assign slot_free    = ~busy_count_q[2];
  assign header_take  = splat_valid & splat_header & slot_free;

  // A splat with no groups and a header use no lanes, so they pass even in
  // a drain cycle.
  assign splat_take = header_take | (splat_valid & ~splat_header & splat_none) | (update_issue & last_group);

  assign ev_group_update = update_issue;
  assign ev_drain_stall  = drain_issue & update_ready;

  // ==========================================================================
  // Tile slots
  // ==========================================================================

  logic        tile_open_q;
  logic [1:0]  open_slot_q;
  logic [1:0]  alloc_slot_q;
  logic [1:0]  drain_slot_q;
  logic [3:0]  drain_group_q;
  logic [63:0] touched_q;
  logic [15:0] tile_coord_q [4];
  logic        close_open;
  logic        close_last;
  logic        drain_done;
  logic [5:0]  update_addr;
  logic [5:0]  drain_addr;

  // A header that finds a tile open closes that tile at once, even while the
  // header still waits for a free slot, so the tile's drains can start.
  assign close_open = splat_valid & splat_header & tile_open_q;
  assign close_last = splat_take & splat_last;
  assign drain_done = drain_issue & (drain_group_q == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_open_q    <= 1'b0;
      open_slot_q    <= 2'd0;
      alloc_slot_q   <= 2'd0;
      drain_slot_q   <= 2'd0;
      drain_group_q  <= 4'd0;
      busy_count_q   <= 3'd0;
      closed_count_q <= 3'd0;
      drain_last_q   <= 1'b0;
    end else begin
      if (header_take) begin
        tile_open_q <= ~splat_last;
        open_slot_q <= alloc_slot_q;
      end else if (close_open | close_last) begin
        tile_open_q <= 1'b0;
      end
      alloc_slot_q   <= alloc_slot_q + 2'(header_take);
      drain_slot_q   <= drain_slot_q + 2'(drain_done);
      drain_group_q  <= drain_group_q + 4'(drain_issue);
      busy_count_q   <= busy_count_q + 3'(header_take) - 3'(drain_done);
      closed_count_q <= closed_count_q + 3'(close_open) + 3'(close_last) - 3'(drain_done);
      drain_last_q   <= drain_issue;
    end
  end

  assign update_addr = {open_slot_q, group_y, group_x};
  assign drain_addr  = {drain_slot_q, drain_group_q};

  // A slot's first-touch bits clear when a header takes it. Nothing else
  // reads a free slot's bits, so they need no reset.
  always_ff @(posedge clk) begin
    if (header_take) begin
      touched_q[{alloc_slot_q, 4'd0} +: 16] <= 16'd0;
      tile_coord_q[alloc_slot_q]            <= splat_depth;
    end
    if (update_issue) begin
      touched_q[update_addr] <= 1'b1;
    end
  end

  assign drain_tile_start = drain_issue & (drain_group_q == 4'd0);
  assign drain_tile_coord = tile_coord_q[drain_slot_q];

  // ==========================================================================
  // Group terms
  // ==========================================================================

  // The step terms of a splat are loaded from the setup when the splat
  // enters the setup's last stage, into both the group and the row start
  // registers, so every step adds registers. Only the origin value is taken
  // from the setup's output for the first group and the first row start.
  logic signed [39:0] cur_q_q;
  logic signed [39:0] cur_sx_q;
  logic signed [39:0] cur_gx_q;
  logic signed [39:0] cur_y1_q;
  logic signed [39:0] cur_y2_q;
  logic signed [39:0] cur_y3_q;
  logic signed [39:0] row_q_q;
  logic signed [39:0] row_sx_q;
  logic signed [39:0] row_gx_q;
  logic signed [39:0] row_sy_q;
  logic signed [39:0] row_y1_q;
  logic signed [39:0] row_y2_q;
  logic signed [39:0] row_y3_q;
  logic signed [39:0] term_q;
  logic signed [39:0] start_q;

  assign term_q  = pick(started_q, cur_q_q, splat_q);
  assign start_q = pick(lower_row_q, row_q_q, splat_q);

  // step constants
  logic signed [39:0] a_wide;
  logic signed [39:0] b_wide;
  logic signed [39:0] c_wide;
  logic signed [39:0] b3_wide;
  logic signed [39:0] c3_wide;

  assign a_wide  = {24'd0, splat_conic_a};
  assign b_wide  = 40'(splat_conic_b);
  assign c_wide  = {24'd0, splat_conic_c};
  assign b3_wide = 40'(splat_conic_b3);
  assign c3_wide = {22'd0, splat_conic_c3};

  // four pixels right
  logic signed [39:0] right_q;
  logic signed [39:0] right_sx;
  logic signed [39:0] right_gx;
  logic signed [39:0] right_y1;
  logic signed [39:0] right_y2;
  logic signed [39:0] right_y3;

  assign right_q  = term_q + cur_sx_q;
  assign right_sx = cur_sx_q + (a_wide <<< 13);
  assign right_gx = cur_gx_q + (a_wide <<< 11);
  assign right_y1 = cur_y1_q + (b_wide <<< 10);
  assign right_y2 = cur_y2_q + (b_wide <<< 11);
  assign right_y3 = cur_y3_q + (b3_wide <<< 10);

  // four pixels down from the row start
  logic signed [39:0] down_q;
  logic signed [39:0] down_sx;
  logic signed [39:0] down_gx;
  logic signed [39:0] down_sy;
  logic signed [39:0] down_y1;
  logic signed [39:0] down_y2;
  logic signed [39:0] down_y3;

  assign down_q  = start_q + row_sy_q;
  assign down_sx = row_sx_q + (b_wide <<< 12);
  assign down_gx = row_gx_q + (b_wide <<< 10);
  assign down_sy = row_sy_q + (c_wide <<< 13);
  assign down_y1 = row_y1_q + (c_wide <<< 11);
  assign down_y2 = row_y2_q + (c_wide <<< 12);
  assign down_y3 = row_y3_q + (c3_wide <<< 11);

  logic row_end;
  logic continuing;
  logic step_right;
  logic step_down;

  // The register selects use row_end and continuing, which come from
  // registers early in the cycle. The late issue decision only reaches the
  // clock gates. A load from the setup and a step never meet, because the
  // setup's last stage loads only when it is empty or its splat is taken.
  assign row_end    = (group_x == splat_gx_hi);
  assign continuing = update_ready & ~last_group;
  assign step_right = update_issue & ~last_group & ~row_end;
  assign step_down  = update_issue & ~last_group & row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_started_q <= 1'b0;
      started_q      <= '0;
      lower_row_q    <= '0;
    end else if (splat_take) begin
      walk_started_q <= 1'b0;
      started_q      <= '0;
      lower_row_q    <= '0;
    end else begin
      if (update_issue) begin
        walk_started_q <= 1'b1;
        started_q      <= '1;
      end
      if (step_down) begin
        lower_row_q <= '1;
      end
    end
  end

  // step clocks
  logic walk_clk;
  logic term_clk;
  logic row_clk;
  logic row_term_clk;

  kbr_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (step_right | step_down),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  kbr_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (step_right | step_down | next_load),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  kbr_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (step_down),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  kbr_clock_gate u_gate_row_term (
    .clk         (clk),
    .enable      (step_down | next_load),
    .test_enable (scan_en),
    .gated_clk   (row_term_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (row_end) begin
      walk_x_q <= splat_gx_lo;
      walk_y_q <= group_y + 2'd1;
      cur_q_q  <= down_q;
    end else begin
      walk_x_q <= group_x + 2'd1;
      walk_y_q <= group_y;
      cur_q_q  <= right_q;
    end
  end

  always_ff @(posedge term_clk) begin
    if (!continuing) begin
      cur_sx_q <= next_sx;
      cur_gx_q <= next_gx;
      cur_y1_q <= next_y1;
      cur_y2_q <= next_y2;
      cur_y3_q <= next_y3;
    end else if (row_end) begin
      cur_sx_q <= down_sx;
      cur_gx_q <= down_gx;
      cur_y1_q <= down_y1;
      cur_y2_q <= down_y2;
      cur_y3_q <= down_y3;
    end else begin
      cur_sx_q <= right_sx;
      cur_gx_q <= right_gx;
      cur_y1_q <= right_y1;
      cur_y2_q <= right_y2;
      cur_y3_q <= right_y3;
    end
  end

  always_ff @(posedge row_clk) begin
    row_q_q <= down_q;
  end

  always_ff @(posedge row_term_clk) begin
    if (!continuing) begin
      row_sx_q <= next_sx;
      row_gx_q <= next_gx;
      row_sy_q <= next_sy;
      row_y1_q <= next_y1;
      row_y2_q <= next_y2;
      row_y3_q <= next_y3;
    end else begin
      row_sx_q <= down_sx;
      row_gx_q <= down_gx;
      row_sy_q <= down_sy;
      row_y1_q <= down_y1;
      row_y2_q <= down_y2;
      row_y3_q <= down_y3;
    end
  end

  // ==========================================================================
  // Operation to the broadcast
  // ==========================================================================

  assign op_valid    = drain_issue | update_issue;
  assign op_drain    = drain_issue;
  assign op_first    = drain_issue ? ~touched_q[drain_addr] : (update_issue & ~touched_q[update_addr]);
  assign op_addr     = drain_issue ? drain_addr : update_addr;
  assign op_q        = term_q;
  assign op_gx       = cur_gx_q;
  assign op_y1       = cur_y1_q;
  assign op_y2       = cur_y2_q;
  assign op_y3       = cur_y3_q;
  assign op_conic_a  = splat_conic_a;
  assign op_conic_b  = splat_conic_b;
  assign op_conic_b3 = splat_conic_b3;
  assign op_opacity  = splat_opacity;
  assign op_color    = splat_color;
  assign op_depth    = splat_depth;

endmodule
