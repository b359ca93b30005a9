// ============================================================================
// kbr_broadcast_edge.sv
// Spine registers facing one partition
// ============================================================================

module kbr_broadcast_edge (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               op_valid,
  input  logic               op_drain,
  input  logic               op_first,
  input  logic [5:0]         op_addr,
  input  logic signed [39:0] op_q,
  input  logic signed [39:0] row_q,
  input  logic signed [39:0] op_gx,
  input  logic signed [39:0] row_d,
  input  logic [15:0]        op_conic_a,
  input  logic [7:0]         op_opacity,
  input  logic [23:0]        op_color,
  input  logic [15:0]        op_depth,

  output logic               part_rst,
  output logic               bc_valid,
  output logic               bc_drain,
  output logic               bc_first,
  output logic [5:0]         bc_addr,
  output logic signed [39:0] bc_q,
  output logic signed [39:0] bc_d,
  output logic [15:0]        bc_a,
  output logic [7:0]         bc_opacity,
  output logic [23:0]        bc_color,
  output logic [15:0]        bc_depth,

  input  logic               part_dr_valid,
  input  logic [127:0]       part_dr_pixels,
  output logic               dr_valid,
  output logic [127:0]       dr_pixels
);

  // ==========================================================================
  // Partition reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    part_rst <= rst;
  end

  // ==========================================================================
  // Operation registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= op_valid;
    end
  end

  logic op_clk;

  kbr_clock_gate u_gate_op (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    bc_drain   <= op_drain;
    bc_first   <= op_first;
    bc_addr    <= op_addr;
    bc_q       <= op_q + row_q;
    bc_d       <= op_gx + row_d;
    bc_a       <= op_conic_a;
    bc_opacity <= op_opacity;
    bc_color   <= op_color;
    bc_depth   <= op_depth;
  end

  // ==========================================================================
  // Drain registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= part_dr_valid;
    end
  end

  logic drain_clk;

  kbr_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (part_dr_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    dr_pixels <= part_dr_pixels;
  end

endmodule
