// ============================================================================
// kbr_setup.sv
// Group box and quadratic terms of each splat
// ============================================================================

module kbr_setup (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               rec_valid,
  output logic               rec_take,
  input  logic [125:0]       rec_data,
  input  logic               rec_user,
  input  logic               rec_last,

  output logic               splat_valid,
  input  logic               splat_take,
  output logic               splat_header,
  output logic               splat_last,
  output logic               splat_none,
  output logic [1:0]         splat_gx_lo,
  output logic [1:0]         splat_gx_hi,
  output logic [1:0]         splat_gy_lo,
  output logic [1:0]         splat_gy_hi,
  output logic signed [39:0] splat_q,
  output logic               next_load,
  output logic signed [39:0] next_gx,
  output logic signed [39:0] next_sx,
  output logic signed [39:0] next_sy,
  output logic signed [39:0] next_y1,
  output logic signed [39:0] next_y2,
  output logic signed [39:0] next_y3,
  output logic [15:0]        splat_conic_a,
  output logic signed [15:0] splat_conic_b,
  output logic [15:0]        splat_conic_c,
  output logic signed [17:0] splat_conic_b3,
  output logic [17:0]        splat_conic_c3,
  output logic [7:0]         splat_opacity,
  output logic [23:0]        splat_color,
  output logic [15:0]        splat_depth
);

  // Fields that ride along the pipeline. On a header, depth holds the tile
  // coordinates {tile_y, tile_x}.
  typedef struct packed {
    logic               header;
    logic               last;
    logic               none;
    logic [1:0]         gx_lo;
    logic [1:0]         gx_hi;
    logic [1:0]         gy_lo;
    logic [1:0]         gy_hi;
    logic [15:0]        conic_a;
    logic signed [15:0] conic_b;
    logic [15:0]        conic_c;
    logic [7:0]         opacity;
    logic [23:0]        color;
    logic [15:0]        depth;
  } splat_fields_t;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // The whole pipeline moves together. The last stage holds its splat until
  // the sequencer takes it, which is when the splat's last group issues.
  logic       advance;
  logic [6:1] valid_q;
  logic [6:1] stage_load;
  logic [6:1] stage_clk;

  assign advance  = ~valid_q[6] | splat_take;
  assign rec_take = advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 6'd0;
    end else if (advance) begin
      valid_q <= {valid_q[5:1], rec_valid};
    end
  end

  // stage clocks
  assign stage_load = {valid_q[5:1], rec_valid} & {6{advance}};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage
    kbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Stage 1: bounding box and first group origin
  // ==========================================================================

  logic signed [11:0] center_x;
  logic signed [11:0] center_y;
  logic signed [7:0]  pixel_x;
  logic signed [7:0]  pixel_y;
  logic [5:0]         radius;
  logic signed [9:0]  x_min;
  logic signed [9:0]  x_max;
  logic signed [9:0]  y_min;
  logic signed [9:0]  y_max;
  logic               outside;
  logic [1:0]         gx_lo;
  logic [1:0]         gx_hi;
  logic [1:0]         gy_lo;
  logic [1:0]         gy_hi;
  logic signed [12:0] dx0_next;
  logic signed [12:0] dy0_next;
  splat_fields_t      fields_next;

  assign center_x = rec_data[11:0];
  assign center_y = rec_data[23:12];
  assign pixel_x  = center_x[11:4];
  assign pixel_y  = center_y[11:4];
  assign radius   = rec_data[125:120];

  // box in whole pixels
  assign x_min = 10'(pixel_x) - 10'(radius);
  assign x_max = 10'(pixel_x) + 10'(radius);
  assign y_min = 10'(pixel_y) - 10'(radius);
  assign y_max = 10'(pixel_y) + 10'(radius);

  assign outside = x_max[9] | y_max[9] | (~x_min[9] & (x_min[8:4] != 5'd0)) | (~y_min[9] & (y_min[8:4] != 5'd0));

  // clamp to the tile
  assign gx_lo = x_min[9] ? 2'd0 : x_min[3:2];
  assign gy_lo = y_min[9] ? 2'd0 : y_min[3:2];
  assign gx_hi = (x_max[8:4] != 5'd0) ? 2'd3 : x_max[3:2];
  assign gy_hi = (y_max[8:4] != 5'd0) ? 2'd3 : y_max[3:2];

  // offsets of the first group origin in 1/16 pixel
  logic signed [12:0] dx_left;
  logic signed [12:0] dy_top;
  logic signed [12:0] dx_group [4];
  logic signed [12:0] dy_group [4];

  assign dx_left = 13'sd8 - 13'(center_x);
  assign dy_top  = 13'sd8 - 13'(center_y);

  // The offset of each possible first group is formed beside the box, and
  // the clamped box only selects one, to keep the add off the box path.
  for (genvar group = 0; group < 4; group++) begin : g_group_offset
    assign dx_group[group] = dx_left + 13'sd64 * 13'(group);
    assign dy_group[group] = dy_top + 13'sd64 * 13'(group);
  end

  assign dx0_next = dx_group[gx_lo];
  assign dy0_next = dy_group[gy_lo];

  assign fields_next.header  = rec_user;
  assign fields_next.last    = rec_last;
  assign fields_next.none    = outside;
  assign fields_next.gx_lo   = gx_lo;
  assign fields_next.gx_hi   = gx_hi;
  assign fields_next.gy_lo   = gy_lo;
  assign fields_next.gy_hi   = gy_hi;
  assign fields_next.conic_a = rec_data[39:24];
  assign fields_next.conic_b = rec_data[55:40];
  assign fields_next.conic_c = rec_data[71:56];
  assign fields_next.opacity = rec_data[79:72];
  assign fields_next.color   = rec_data[103:80];
  assign fields_next.depth   = rec_user ? rec_data[15:0] : rec_data[119:104];

  // The offsets are held four times, one copy for each half of the conic
  // coefficient in each multiplier they feed, and conic_b twice, so that no
  // bit drives a whole multiplier.
  splat_fields_t      fields1_q;
  logic signed [12:0] dx0_1_q;
  logic signed [12:0] dy0_1_q;
  logic signed [12:0] dx0_b_1_q;
  logic signed [12:0] dy0_b_1_q;
  logic signed [12:0] dx0_high_1_q;
  logic signed [12:0] dy0_high_1_q;
  logic signed [12:0] dx0_b_high_1_q;
  logic signed [12:0] dy0_b_high_1_q;
  logic signed [15:0] conic_bx_1_q;
  logic signed [15:0] conic_by_1_q;

  always_ff @(posedge stage_clk[1]) begin
    fields1_q      <= fields_next;
    dx0_1_q        <= dx0_next;
    dy0_1_q        <= dy0_next;
    dx0_b_1_q      <= dx0_next;
    dy0_b_1_q      <= dy0_next;
    dx0_high_1_q   <= dx0_next;
    dy0_high_1_q   <= dy0_next;
    dx0_b_high_1_q <= dx0_next;
    dy0_b_high_1_q <= dy0_next;
    conic_bx_1_q   <= fields_next.conic_b;
    conic_by_1_q   <= fields_next.conic_b;
  end

  // ==========================================================================
  // Stage 2: conic bytes times offsets
  // ==========================================================================

  // Each product is formed as the low and the high byte of the conic
  // coefficient times its own copy of the offset. The two halves are
  // registered apart and joined in stage 3, which has the time for it.
  logic signed [21:0] ax_low_next;
  logic signed [21:0] ax_high_next;
  logic signed [21:0] by_low_next;
  logic signed [21:0] by_high_next;
  logic signed [21:0] bx_low_next;
  logic signed [21:0] bx_high_next;
  logic signed [21:0] cy_low_next;
  logic signed [21:0] cy_high_next;

  assign ax_low_next  = $signed({1'b0, fields1_q.conic_a[7:0]}) * dx0_1_q;
  assign ax_high_next = $signed({1'b0, fields1_q.conic_a[15:8]}) * dx0_high_1_q;
  assign by_low_next  = $signed({1'b0, conic_by_1_q[7:0]}) * dy0_b_1_q;
  assign by_high_next = $signed(conic_by_1_q[15:8]) * dy0_b_high_1_q;
  assign bx_low_next  = $signed({1'b0, conic_bx_1_q[7:0]}) * dx0_b_1_q;
  assign bx_high_next = $signed(conic_bx_1_q[15:8]) * dx0_b_high_1_q;
  assign cy_low_next  = $signed({1'b0, fields1_q.conic_c[7:0]}) * dy0_1_q;
  assign cy_high_next = $signed({1'b0, fields1_q.conic_c[15:8]}) * dy0_high_1_q;

  splat_fields_t      fields2_q;
  logic signed [12:0] dx0_2_q;
  logic signed [12:0] dy0_2_q;
  logic signed [21:0] ax_low_2_q;
  logic signed [21:0] ax_high_2_q;
  logic signed [21:0] by_low_2_q;
  logic signed [21:0] by_high_2_q;
  logic signed [21:0] bx_low_2_q;
  logic signed [21:0] bx_high_2_q;
  logic signed [21:0] cy_low_2_q;
  logic signed [21:0] cy_high_2_q;

  always_ff @(posedge stage_clk[2]) begin
    fields2_q   <= fields1_q;
    dx0_2_q     <= dx0_1_q;
    dy0_2_q     <= dy0_1_q;
    ax_low_2_q  <= ax_low_next;
    ax_high_2_q <= ax_high_next;
    by_low_2_q  <= by_low_next;
    by_high_2_q <= by_high_next;
    bx_low_2_q  <= bx_low_next;
    bx_high_2_q <= bx_high_next;
    cy_low_2_q  <= cy_low_next;
    cy_high_2_q <= cy_high_next;
  end

  // ==========================================================================
  // Stage 3: gradients
  // ==========================================================================

  // u = a*dx0 + b*dy0, gx = 16*(2*a*dx0 + b*dy0), gy = 16*(b*dx0 + 2*c*dy0)
  logic signed [30:0] ax_wide;
  logic signed [30:0] by_wide;
  logic signed [30:0] bx_wide;
  logic signed [30:0] cy_wide;
  logic signed [30:0] u_next;
  logic signed [30:0] gx_sum;
  logic signed [30:0] gy_sum;

  assign ax_wide = (31'(ax_high_2_q) <<< 8) + 31'(ax_low_2_q);
  assign by_wide = (31'(by_high_2_q) <<< 8) + 31'(by_low_2_q);
  assign bx_wide = (31'(bx_high_2_q) <<< 8) + 31'(bx_low_2_q);
  assign cy_wide = (31'(cy_high_2_q) <<< 8) + 31'(cy_low_2_q);

  assign u_next = ax_wide + by_wide;
  assign gx_sum = (ax_wide <<< 1) + by_wide;
  assign gy_sum = bx_wide + (cy_wide <<< 1);

  // The offsets are held twice for stage 4, one copy for the low half of
  // every partial product row and one for the high half.
  splat_fields_t      fields3_q;
  logic signed [12:0] dx0_low_3_q;
  logic signed [12:0] dx0_high_3_q;
  logic signed [12:0] dy0_low_3_q;
  logic signed [12:0] dy0_high_3_q;
  logic signed [30:0] u_3_q;
  logic signed [29:0] v_3_q;
  logic signed [39:0] gx_3_q;
  logic signed [39:0] gy_3_q;

  always_ff @(posedge stage_clk[3]) begin
    fields3_q    <= fields2_q;
    dx0_low_3_q  <= dx0_2_q;
    dx0_high_3_q <= dx0_2_q;
    dy0_low_3_q  <= dy0_2_q;
    dy0_high_3_q <= dy0_2_q;
    u_3_q        <= u_next;
    v_3_q        <= 30'(cy_wide);
    gx_3_q       <= 40'(gx_sum) <<< 4;
    gy_3_q       <= 40'(gy_sum) <<< 4;
  end

  // ==========================================================================
  // Stage 4: partial products
  // ==========================================================================

  // The origin value dx0*u + dy0*v (v = c*dy0) is formed modulo 2^40. That
  // is exact because |E| < 2^39 at every evaluated pixel and the origin is
  // one of them. Each product is cut into four by offset bits 2:0, 5:3, 8:6
  // and 12:9 to meet the cycle, and a part keeps only the bits that reach
  // bit 39. The parts are written as one row per offset bit. The low 16 bits
  // of a row take the bit from the low copy and the rest from the high copy,
  // so that no register drives a whole row.
  function automatic logic [39:0] slice_product(
    input logic signed [30:0] value,
    input logic [3:0]         low_copy,
    input logic [3:0]         high_copy,
    input logic               top_negative
  );
    logic [39:0] row;
    slice_product = '0;
    for (int index = 0; index < 4; index++) begin
      row = 40'($signed({value[30:16] & {15{high_copy[index]}}, value[15:0] & {16{low_copy[index]}}}));
      if (top_negative && index == 3) begin
        slice_product = slice_product - (row << index);
      end else begin
        slice_product = slice_product + (row << index);
      end
    end
  endfunction

  logic signed [30:0] v_wide;
  logic signed [33:0] pu_part0_next;
  logic signed [33:0] pu_part1_next;
  logic signed [33:0] pu_part2_next;
  logic signed [30:0] pu_part3_next;
  logic signed [33:0] pv_part0_next;
  logic signed [33:0] pv_part1_next;
  logic signed [33:0] pv_part2_next;
  logic signed [30:0] pv_part3_next;

  assign v_wide = 31'(v_3_q);

  assign pu_part0_next = 34'(slice_product(u_3_q, {1'b0, dx0_low_3_q[2:0]}, {1'b0, dx0_high_3_q[2:0]}, 1'b0));
  assign pu_part1_next = 34'(slice_product(u_3_q, {1'b0, dx0_low_3_q[5:3]}, {1'b0, dx0_high_3_q[5:3]}, 1'b0));
  assign pu_part2_next = 34'(slice_product(u_3_q, {1'b0, dx0_low_3_q[8:6]}, {1'b0, dx0_high_3_q[8:6]}, 1'b0));
  assign pu_part3_next = 31'(slice_product(u_3_q, dx0_low_3_q[12:9], dx0_high_3_q[12:9], 1'b1));
  assign pv_part0_next = 34'(slice_product(v_wide, {1'b0, dy0_low_3_q[2:0]}, {1'b0, dy0_high_3_q[2:0]}, 1'b0));
  assign pv_part1_next = 34'(slice_product(v_wide, {1'b0, dy0_low_3_q[5:3]}, {1'b0, dy0_high_3_q[5:3]}, 1'b0));
  assign pv_part2_next = 34'(slice_product(v_wide, {1'b0, dy0_low_3_q[8:6]}, {1'b0, dy0_high_3_q[8:6]}, 1'b0));
  assign pv_part3_next = 31'(slice_product(v_wide, dy0_low_3_q[12:9], dy0_high_3_q[12:9], 1'b1));

  splat_fields_t      fields4_q;
  logic signed [33:0] pu_part0_4_q;
  logic signed [33:0] pu_part1_4_q;
  logic signed [33:0] pu_part2_4_q;
  logic signed [30:0] pu_part3_4_q;
  logic signed [33:0] pv_part0_4_q;
  logic signed [33:0] pv_part1_4_q;
  logic signed [33:0] pv_part2_4_q;
  logic signed [30:0] pv_part3_4_q;
  logic signed [39:0] gx_4_q;
  logic signed [39:0] gy_4_q;

  always_ff @(posedge stage_clk[4]) begin
    fields4_q    <= fields3_q;
    pu_part0_4_q <= pu_part0_next;
    pu_part1_4_q <= pu_part1_next;
    pu_part2_4_q <= pu_part2_next;
    pu_part3_4_q <= pu_part3_next;
    pv_part0_4_q <= pv_part0_next;
    pv_part1_4_q <= pv_part1_next;
    pv_part2_4_q <= pv_part2_next;
    pv_part3_4_q <= pv_part3_next;
    gx_4_q       <= gx_3_q;
    gy_4_q       <= gy_3_q;
  end

  // ==========================================================================
  // Stage 5: part sums and steps
  // ==========================================================================

  logic signed [34:0] q_part0_next;
  logic signed [34:0] q_part1_next;
  logic signed [33:0] q_part2_next;
  logic signed [30:0] q_part3_next;

  assign q_part0_next = 35'(pu_part0_4_q) + 35'(pv_part0_4_q);
  assign q_part1_next = 35'(pu_part1_4_q) + 35'(pv_part1_4_q);
  assign q_part2_next = pu_part2_4_q + pv_part2_4_q;
  assign q_part3_next = pu_part3_4_q + pv_part3_4_q;

  logic signed [39:0] conic_a_wide;
  logic signed [39:0] conic_c_wide;
  logic signed [39:0] sx_next;
  logic signed [39:0] sy_next;
  logic signed [39:0] y1_next;
  logic signed [39:0] y2_next;
  logic signed [39:0] y3_next;

  assign conic_a_wide = {24'd0, fields4_q.conic_a};
  assign conic_c_wide = {24'd0, fields4_q.conic_c};

  // E(x0+4, y0) - E(x0, y0) and E(x0, y0+4) - E(x0, y0)
  assign sx_next = (gx_4_q <<< 2) + (conic_a_wide <<< 12);
  assign sy_next = (gy_4_q <<< 2) + (conic_c_wide <<< 12);

  // E(x0, y0+p) - E(x0, y0) = p*gy + 256*p*p*c
  assign y1_next = gy_4_q + (conic_c_wide <<< 8);
  assign y2_next = (gy_4_q <<< 1) + (conic_c_wide <<< 10);
  assign y3_next = gy_4_q + (gy_4_q <<< 1) + (conic_c_wide <<< 11) + (conic_c_wide <<< 8);

  splat_fields_t      fields5_q;
  logic signed [34:0] q_part0_5_q;
  logic signed [34:0] q_part1_5_q;
  logic signed [33:0] q_part2_5_q;
  logic signed [30:0] q_part3_5_q;
  logic signed [39:0] gx_5_q;
  logic signed [39:0] sx_5_q;
  logic signed [39:0] sy_5_q;
  logic signed [39:0] y1_5_q;
  logic signed [39:0] y2_5_q;
  logic signed [39:0] y3_5_q;

  always_ff @(posedge stage_clk[5]) begin
    fields5_q   <= fields4_q;
    q_part0_5_q <= q_part0_next;
    q_part1_5_q <= q_part1_next;
    q_part2_5_q <= q_part2_next;
    q_part3_5_q <= q_part3_next;
    gx_5_q      <= gx_4_q;
    sx_5_q      <= sx_next;
    sy_5_q      <= sy_next;
    y1_5_q      <= y1_next;
    y2_5_q      <= y2_next;
    y3_5_q      <= y3_next;
  end

  // ==========================================================================
  // Stage 6: origin value
  // ==========================================================================

  logic signed [39:0] q_next;
  logic signed [17:0] b3_next;
  logic [17:0]        c3_next;

  assign q_next  = 40'(q_part0_5_q) + (40'(q_part1_5_q) <<< 3) + (40'(q_part2_5_q) <<< 6) + {q_part3_5_q, 9'd0};
  assign b3_next = 18'($signed(fields5_q.conic_b)) + (18'($signed(fields5_q.conic_b)) <<< 1);
  assign c3_next = 18'(fields5_q.conic_c) + (18'(fields5_q.conic_c) << 1);

  splat_fields_t      fields6_q;
  logic signed [39:0] q_6_q;
  logic signed [17:0] b3_6_q;
  logic [17:0]        c3_6_q;

  always_ff @(posedge stage_clk[6]) begin
    fields6_q <= fields5_q;
    q_6_q     <= q_next;
    b3_6_q    <= b3_next;
    c3_6_q    <= c3_next;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The sequencer keeps the step terms of the splat in stage 6 in its own
  // walk registers, and loads them from stage 5 whenever stage 6 loads.
  assign next_load = stage_load[6];
  assign next_gx   = gx_5_q;
  assign next_sx   = sx_5_q;
  assign next_sy   = sy_5_q;
  assign next_y1   = y1_5_q;
  assign next_y2   = y2_5_q;
  assign next_y3   = y3_5_q;

  assign splat_valid    = valid_q[6];
  assign splat_header   = fields6_q.header;
  assign splat_last     = fields6_q.last;
  assign splat_none     = fields6_q.none;
  assign splat_gx_lo    = fields6_q.gx_lo;
  assign splat_gx_hi    = fields6_q.gx_hi;
  assign splat_gy_lo    = fields6_q.gy_lo;
  assign splat_gy_hi    = fields6_q.gy_hi;
  assign splat_q        = q_6_q;
  assign splat_conic_a  = fields6_q.conic_a;
  assign splat_conic_b  = fields6_q.conic_b;
  assign splat_conic_c  = fields6_q.conic_c;
  assign splat_conic_b3 = b3_6_q;
  assign splat_conic_c3 = c3_6_q;
  assign splat_opacity  = fields6_q.opacity;
  assign splat_color    = fields6_q.color;
  assign splat_depth    = fields6_q.depth;

endmodule
