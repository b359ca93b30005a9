// ==============================================================================
// spine_check.sv: no operation reaches the lanes soon after a core reset
// ==============================================================================
//
// Lemma of the proof of top mutant 8. The spine (clocks and resets, ingest,
// setup, sequencer, broadcast) and the partitions' input registers start
// from any state, with the lanes, the control unit, the flush and the
// memories cut out, so that their outputs are free. The core reset port is
// held low for four cycles, the minimum that the interface specification
// (section Resets) allows, and then released. At the inputs of every lane
// of partition 1, the reset must then last at least four cycles, and no
// operation may arrive in the first QUIET_CYCLES cycles after it ends,
// which is the window that the lane case of mutant 8 takes. A longer
// window serves as the control. Because the state is free at the start,
// the check covers the last four cycles of any longer reset, from any
// state, as well.

module spine_check #(
  parameter int QUIET_CYCLES = 10
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic scan_mode
);
  logic [5:0] cycle = 6'd0;
  logic [3:0] lane_rst;
  logic [3:0] lane_valid;

  always_ff @(posedge clk) if (cycle != 6'd63) cycle <= cycle + 6'd1;

  spine u_spine (
    .clk                          (clk),
    .scan_en                      (scan_en),
    .scan_mode                    (scan_mode),
    .core_rst_n                   (core_rst_n),
    .\u_part1.g_lane0.u_lane0.rst   (lane_rst[0]),
    .\u_part1.g_lane1.u_lane1.rst   (lane_rst[1]),
    .\u_part1.g_lane2.u_lane2.rst   (lane_rst[2]),
    .\u_part1.g_lane3.u_lane3.rst   (lane_rst[3]),
    .\u_part1.g_lane0.u_lane0.valid (lane_valid[0]),
    .\u_part1.g_lane1.u_lane1.valid (lane_valid[1]),
    .\u_part1.g_lane2.u_lane2.valid (lane_valid[2]),
    .\u_part1.g_lane3.u_lane3.valid (lane_valid[3])
  );

  // The lanes' reset: how long it has been high, and the cycles since it
  // last fell after the port's reset.
  logic [5:0] high_cycles = 6'd0;
  logic [5:0] since_fall  = 6'd0;
  logic       fallen      = 1'b0;
  logic       lane_rst_q;

  always_ff @(posedge clk) begin
    lane_rst_q  <= lane_rst[0];
    high_cycles <= lane_rst[0] ? (high_cycles == 6'd63 ? 6'd63 : high_cycles + 6'd1) : 6'd0;
    if (cycle >= 6'd4 && lane_rst_q && !lane_rst[0]) begin
      fallen     <= 1'b1;
      since_fall <= 6'd1;
    end else if (fallen && since_fall != 6'd63) begin
      since_fall <= since_fall + 6'd1;
    end
  end

  always_comb begin
    assume (!scan_en && !scan_mode);
    assume (core_rst_n == (cycle >= 6'd4));
    // The four lanes share one reset and one valid.
    assert (lane_rst == {4{lane_rst[0]}} && lane_valid == {4{lane_valid[0]}});
    // A fall of the lanes' reset after the port's reset ends a reset of at
    // least four cycles.
    if (cycle >= 6'd5 && lane_rst_q && !lane_rst[0]) assert (high_cycles >= 6'd4);
    // No operation in the cycle of the fall and the QUIET_CYCLES - 1 after.
    if (cycle >= 6'd5 && lane_rst_q && !lane_rst[0]) assert (!lane_valid[0]);
    if (fallen && 32'(since_fall) < QUIET_CYCLES) assert (!lane_valid[0]);
  end
endmodule
