// ============================================================================
// kbr_clock_reset.sv
// Control clock divider, test clock mux, reset synchronizers
// ============================================================================

module kbr_clock_reset (
  input  logic clk,
  input  logic clk_ctrl_phase,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  input  logic scan_mode,
  output logic clk_ctrl,
  output logic core_rst,
  output logic ctrl_rst,
  output logic ctrl_tick
);

  // --------------------------------------------------------------------------
  // Control clock
  // --------------------------------------------------------------------------

  logic phase_port_q;
  logic phase_retime_q;
  logic divider_q;
  logic divided_clk;

  // The phase path has no reset, so the control clock keeps running through
  // either reset. Two stages before the divider keep the edge parity.
  always_ff @(posedge clk) begin
    phase_port_q   <= clk_ctrl_phase;
    phase_retime_q <= phase_port_q;
    divider_q      <= phase_retime_q;
  end

  // ctrl_tick copies the retiming register, so it is high exactly in the core
  // cycle that ends on a rising edge of divider_q.
  always_ff @(posedge clk) begin
    ctrl_tick <= phase_port_q;
  end

  kbr_clock_buffer u_divider_buffer (
    .clk_in  (divider_q),
    .clk_out (divided_clk)
  );

  kbr_clock_mux u_clock_mux (
    .functional_clk (divided_clk),
    .test_clk       (clk),
    .select         (scan_mode),
    .clk_out        (clk_ctrl)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic ctrl_rst_n_sync;

  kbr_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_sync)
  );

  kbr_sync u_ctrl_reset_sync (
    .clk      (clk_ctrl),
    .data_in  (ctrl_rst_n),
    .data_out (ctrl_rst_n_sync)
  );

  // synchronizers bypassed in test mode
  assign core_rst = !core_rst_n_sync && !scan_mode;
  assign ctrl_rst = !ctrl_rst_n_sync && !scan_mode;

endmodule
