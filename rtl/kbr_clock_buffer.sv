// ============================================================================
// kbr_clock_buffer.sv
// Named clock buffer cell for generated clocks
// ============================================================================

module kbr_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
