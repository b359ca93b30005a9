// ============================================================================
// kbr_broadcast.sv
// Row terms to the partitions and drain return
// ============================================================================

module kbr_broadcast (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  op_valid,
  input  logic                  op_drain,
  input  logic                  op_first,
  input  logic [5:0]            op_addr,
  input  logic signed [39:0]    op_q,
  input  logic signed [39:0]    op_gx,
  input  logic signed [39:0]    op_y1,
  input  logic signed [39:0]    op_y2,
  input  logic signed [39:0]    op_y3,
  input  logic [15:0]           op_conic_a,
  input  logic signed [15:0]    op_conic_b,
  input  logic signed [17:0]    op_conic_b3,
  input  logic [7:0]            op_opacity,
  input  logic [23:0]           op_color,
  input  logic [15:0]           op_depth,

  output logic [3:0]            part_rst,
  output logic [3:0]            bc_valid,
  output logic [3:0]            bc_drain,
  output logic [3:0]            bc_first,
  output logic [3:0][5:0]       bc_addr,
  output logic [3:0][39:0]      bc_q,
  output logic [3:0][39:0]      bc_d,
  output logic [3:0][15:0]      bc_a,
  output logic [3:0][7:0]       bc_opacity,
  output logic [3:0][23:0]      bc_color,
  output logic [3:0][15:0]      bc_depth,

  input  logic [3:0]            part_dr_valid,
  input  logic [3:0][127:0]     part_dr_pixels,
  output logic                  dr_valid,
  output logic [127:0]          dr_pixels_row0,
  output logic [127:0]          dr_pixels_row1,
  output logic [127:0]          dr_pixels_row2,
  output logic [127:0]          dr_pixels_row3
);

  // ==========================================================================
  // Row offsets
  // ==========================================================================

  // Row p of a group starts p*gy + 256*p*p*c above the origin value, and its
  // step per lane grows by 256*p*b.
  logic signed [39:0] b_wide;
  logic signed [39:0] b3_wide;
  logic signed [39:0] row_d1;
  logic signed [39:0] row_d2;
  logic signed [39:0] row_d3;

  assign b_wide  = 40'(op_conic_b);
  assign b3_wide = 40'(op_conic_b3);
  assign row_d1  = b_wide <<< 8;
  assign row_d2  = b_wide <<< 9;
  assign row_d3  = b3_wide <<< 8;

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  logic [3:0] dr_valid_row;

  kbr_broadcast_edge u_edge0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_drain       (op_drain),
    .op_first       (op_first),
    .op_addr        (op_addr),
    .op_q           (op_q),
    .row_q          (40'sd0),
    .op_gx          (op_gx),
    .row_d          (40'sd0),
    .op_conic_a     (op_conic_a),
    .op_opacity     (op_opacity),
    .op_color       (op_color),
    .op_depth       (op_depth),
    .part_rst       (part_rst[0]),
    .bc_valid       (bc_valid[0]),
    .bc_drain       (bc_drain[0]),
    .bc_first       (bc_first[0]),
    .bc_addr        (bc_addr[0]),
    .bc_q           (bc_q[0]),
    .bc_d           (bc_d[0]),
    .bc_a           (bc_a[0]),
    .bc_opacity     (bc_opacity[0]),
    .bc_color       (bc_color[0]),
    .bc_depth       (bc_depth[0]),
    .part_dr_valid  (part_dr_valid[0]),
    .part_dr_pixels (part_dr_pixels[0]),
    .dr_valid       (dr_valid_row[0]),
    .dr_pixels      (dr_pixels_row0)
  );

  kbr_broadcast_edge u_edge1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_drain       (op_drain),
    .op_first       (op_first),
    .op_addr        (op_addr),
    .op_q           (op_q),
    .row_q          (op_y1),
    .op_gx          (op_gx),
    .row_d          (row_d1),
    .op_conic_a     (op_conic_a),
    .op_opacity     (op_opacity),
    .op_color       (op_color),
    .op_depth       (op_depth),
    .part_rst       (part_rst[1]),
    .bc_valid       (bc_valid[1]),
    .bc_drain       (bc_drain[1]),
    .bc_first       (bc_first[1]),
    .bc_addr        (bc_addr[1]),
    .bc_q           (bc_q[1]),
    .bc_d           (bc_d[1]),
    .bc_a           (bc_a[1]),
    .bc_opacity     (bc_opacity[1]),
    .bc_color       (bc_color[1]),
    .bc_depth       (bc_depth[1]),
    .part_dr_valid  (part_dr_valid[1]),
    .part_dr_pixels (part_dr_pixels[1]),
    .dr_valid       (dr_valid_row[1]),
    .dr_pixels      (dr_pixels_row1)
  );

  kbr_broadcast_edge u_edge2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_drain       (op_drain),
    .op_first       (op_first),
    .op_addr        (op_addr),
    .op_q           (op_q),
    .row_q          (op_y2),
    .op_gx          (op_gx),
    .row_d          (row_d2),
    .op_conic_a     (op_conic_a),
    .op_opacity     (op_opacity),
    .op_color       (op_color),
    .op_depth       (op_depth),
    .part_rst       (part_rst[2]),
    .bc_valid       (bc_valid[2]),
    .bc_drain       (bc_drain[2]),
    .bc_first       (bc_first[2]),
    .bc_addr        (bc_addr[2]),
    .bc_q           (bc_q[2]),
    .bc_d           (bc_d[2]),
    .bc_a           (bc_a[2]),
    .bc_opacity     (bc_opacity[2]),
    .bc_color       (bc_color[2]),
    .bc_depth       (bc_depth[2]),
    .part_dr_valid  (part_dr_valid[2]),
    .part_dr_pixels (part_dr_pixels[2]),
    .dr_valid       (dr_valid_row[2]),
    .dr_pixels      (dr_pixels_row2)
  );

  kbr_broadcast_edge u_edge3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_drain       (op_drain),
    .op_first       (op_first),
    .op_addr        (op_addr),
    .op_q           (op_q),
    .row_q          (op_y3),
    .op_gx          (op_gx),
    .row_d          (row_d3),
    .op_conic_a     (op_conic_a),
    .op_opacity     (op_opacity),
    .op_color       (op_color),
    .op_depth       (op_depth),
    .part_rst       (part_rst[3]),
    .bc_valid       (bc_valid[3]),
    .bc_drain       (bc_drain[3]),
    .bc_first       (bc_first[3]),
    .bc_addr        (bc_addr[3]),
    .bc_q           (bc_q[3]),
    .bc_d           (bc_d[3]),
    .bc_a           (bc_a[3]),
    .bc_opacity     (bc_opacity[3]),
    .bc_color       (bc_color[3]),
    .bc_depth       (bc_depth[3]),
    .part_dr_valid  (part_dr_valid[3]),
    .part_dr_pixels (part_dr_pixels[3]),
    .dr_valid       (dr_valid_row[3]),
    .dr_pixels      (dr_pixels_row3)
  );

  // ==========================================================================
  // Drain return
  // ==========================================================================

  // Every partition returns its drain after the same number of cycles, so
  // partition 0 marks the rows of all four.
  assign dr_valid = dr_valid_row[0];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (dr_valid_row == {4{dr_valid_row[0]}});
    end
  end

endmodule
