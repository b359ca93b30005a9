// ==============================================================================
// boxes.v: memories and clock gates left as boxes in the proofs
// ==============================================================================

(* blackbox *)
module kbr_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
endmodule

(* blackbox *)
module kbr_rf_64x64 (
  input         clk,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);
endmodule

(* blackbox *)
module kbr_sram_64x256 (
  input          clk,
  input          enable,
  input          write_enable,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);
endmodule

// The changed signal of a mutant, for the difference-tracking proofs
// (taint.py): out carries orig, and is tainted where mutant differs.
(* blackbox *)
module kbr_taint_point (
  input  orig,
  input  mutant,
  output out
);
endmodule

// Clocks and resets, cut for the spine's proofs: core_rst becomes an input.
(* blackbox *)
module kbr_clock_reset (
  input  clk,
  input  clk_ctrl_phase,
  input  core_rst_n,
  input  ctrl_rst_n,
  input  scan_mode,
  output clk_ctrl,
  output core_rst,
  output ctrl_rst,
  output ctrl_tick
);
endmodule

(* blackbox *)
module kbr_sram_256x128 (
  input          clk,
  input          enable,
  input          write_enable,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);
endmodule
