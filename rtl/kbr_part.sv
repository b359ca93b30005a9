// ============================================================================
// kbr_part.sv
// Partition of pixel lanes for one row of each group
// ============================================================================

module kbr_part #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                bc_valid,
  input  logic                bc_drain,
  input  logic                bc_first,
  input  logic [5:0]          bc_addr,
  input  logic signed [39:0]  bc_q,
  input  logic signed [39:0]  bc_d,
  input  logic [15:0]         bc_a,
  input  logic [7:0]          bc_opacity,
  input  logic [23:0]         bc_color,
  input  logic [15:0]         bc_depth,

  output logic                dr_valid,
  output logic [32*LANES-1:0] dr_pixels,

  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic               reset;
  logic               op_valid;
  logic               op_drain;
  logic               op_first;
  logic [5:0]         op_address;
  logic signed [39:0] op_origin;
  logic signed [39:0] op_step;
  logic [15:0]        op_conic_a;
  logic [7:0]         op_opacity;
  logic [23:0]        op_color;
  logic [15:0]        op_depth;
  logic               clock_input;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= bc_valid;
    end
  end

  kbr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_input)
  );

  always_ff @(posedge clock_input) begin
    op_drain   <= bc_drain;
    op_first   <= bc_first;
    op_address <= bc_addr;
    op_origin  <= bc_q;
    op_step    <= bc_d;
    op_conic_a <= bc_a;
    op_opacity <= bc_opacity;
    op_color   <= bc_color;
    op_depth   <= bc_depth;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] pixel_valid;
  logic [31:0]      pixel [LANES];

  if (LANES > 0) begin : g_lane0
    kbr_lane #(.COLUMN(0)) u_lane0 (
      .clk             (clk),
      .rst             (reset),
      .scan_en         (scan_en),
      .valid           (op_valid),
      .drain           (op_drain),
      .first           (op_first),
      .address         (op_address),
      .exponent_origin (op_origin),
      .exponent_step   (op_step),
      .conic_a         (op_conic_a),
      .opacity         (op_opacity),
      .color           (op_color),
      .depth           (op_depth),
      .pixel_valid     (pixel_valid[0]),
      .pixel           (pixel[0])
    );
  end

  if (LANES > 1) begin : g_lane1
    kbr_lane #(.COLUMN(1)) u_lane1 (
      .clk             (clk),
      .rst             (reset),
      .scan_en         (scan_en),
      .valid           (op_valid),
      .drain           (op_drain),
      .first           (op_first),
      .address         (op_address),
      .exponent_origin (op_origin),
      .exponent_step   (op_step),
      .conic_a         (op_conic_a),
      .opacity         (op_opacity),
      .color           (op_color),
      .depth           (op_depth),
      .pixel_valid     (pixel_valid[1]),
      .pixel           (pixel[1])
    );
  end

  if (LANES > 2) begin : g_lane2
    kbr_lane #(.COLUMN(2)) u_lane2 (
      .clk             (clk),
      .rst             (reset),
      .scan_en         (scan_en),
      .valid           (op_valid),
      .drain           (op_drain),
      .first           (op_first),
      .address         (op_address),
      .exponent_origin (op_origin),
      .exponent_step   (op_step),
      .conic_a         (op_conic_a),
      .opacity         (op_opacity),
      .color           (op_color),
      .depth           (op_depth),
      .pixel_valid     (pixel_valid[2]),
      .pixel           (pixel[2])
    );
  end

  if (LANES > 3) begin : g_lane3
    kbr_lane #(.COLUMN(3)) u_lane3 (
      .clk             (clk),
      .rst             (reset),
      .scan_en         (scan_en),
      .valid           (op_valid),
      .drain           (op_drain),
      .first           (op_first),
      .address         (op_address),
      .exponent_origin (op_origin),
      .exponent_step   (op_step),
      .conic_a         (op_conic_a),
      .opacity         (op_opacity),
      .color           (op_color),
      .depth           (op_depth),
      .pixel_valid     (pixel_valid[3]),
      .pixel           (pixel[3])
    );
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // Every lane finishes a drain in the same cycle, so lane 0 alone marks it.
  logic clock_output;

  always_ff @(posedge clk) begin
    if (reset) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= pixel_valid[0];
    end
  end

  kbr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (pixel_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clock_output)
  );

  always_ff @(posedge clock_output) begin
    for (int lane = 0; lane < LANES; lane++) begin
      dr_pixels[32*lane +: 32] <= pixel[lane];
    end
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
