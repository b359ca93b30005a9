// ==============================================================================
// spine_check.sv: no operation leaves the sequencer soon after a core reset
// ==============================================================================
//
// Lemma of the proof of top mutant 8. The spine (ingest, setup, sequencer)
// starts from any state, the core reset is held for four cycles, the minimum
// that the interface specification (section Resets) allows at the port, and
// then released; the other modules and the memories are cut out, so that
// their outputs are free. The sequencer must then issue no operation in the
// first QUIET_CYCLES cycles after the reset, which the lane case of mutant 8
// takes as its quiet window (two broadcast registers and the partition's
// operation register lie between, and the partition's reset comes two
// cycles after the core reset). A longer window serves as the control.

module spine_check #(
  parameter int QUIET_CYCLES = 9
) (
  input logic clk,
  input logic core_rst,
  input logic scan_en
);
  logic [5:0] cycle = 6'd0;
  logic       op_valid;

  always_ff @(posedge clk) if (cycle != 6'd63) cycle <= cycle + 6'd1;

  spine u_spine (
    .clk                          (clk),
    .scan_en                      (scan_en),
    .\u_clock_reset.core_rst      (core_rst),
    .\probe_u_sequencer.op_valid  (op_valid)
  );

  always_comb begin
    assume (!scan_en);
    assume (core_rst == (cycle < 6'd4));
    if (cycle >= 6'd4 && 32'(cycle) < 4 + QUIET_CYCLES) assert (!op_valid);
  end
endmodule
