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
  // Issue registers
  // ==========================================================================

  // The row terms are added and registered next to the sequencer, so only
  // registers drive the long wires to the edge registers.
  logic               issue_valid_q;
  logic               issue_clk;
  logic               issue_drain_q;
  logic               issue_first_q;
  logic [5:0]         issue_addr_q;
  logic signed [39:0] issue_q_q;
  logic signed [39:0] issue_d_q;
  logic [15:0]        issue_a_q;
  logic [7:0]         issue_opacity_q;
  logic [23:0]        issue_color_q;
  logic [15:0]        issue_depth_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= op_valid;
    end
  end

  kbr_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_drain_q   <= op_drain;
    issue_first_q   <= op_first;
    issue_addr_q    <= op_addr;
    issue_q_q       <= op_q + row_q;
    issue_d_q       <= op_gx + row_d;
    issue_a_q       <= op_conic_a;
    issue_opacity_q <= op_opacity;
    issue_color_q   <= op_color;
    issue_depth_q   <= op_depth;
  end

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= issue_valid_q;
    end
  end

  logic edge_clk;

  kbr_clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (issue_valid_q),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    bc_drain   <= issue_drain_q;
    bc_first   <= issue_first_q;
    bc_addr    <= issue_addr_q;
    bc_q       <= issue_q_q;
    bc_d       <= issue_d_q;
    bc_a       <= issue_a_q;
    bc_opacity <= issue_opacity_q;
    bc_color   <= issue_color_q;
    bc_depth   <= issue_depth_q;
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
