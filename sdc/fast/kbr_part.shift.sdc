# ==============================================================================
# kbr_part.shift.sdc: 1,200 MHz partition constraints, scan shift and capture
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

set clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have one typical view for all corners, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# scan_en is left free in this mode, so that setup and hold are checked on the
# shift paths (scan_en high) and on the capture paths (scan_en low) alike.
set port_share 0.50

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set part_inputs  [all_inputs -no_clocks]
set part_outputs [all_outputs]

set_input_delay  {*}$outside -max [expr {$port_share * $clk_period}] $part_inputs
set_input_delay  {*}$outside -min 0.0                                $part_inputs

# Scan inputs cross at least 37.6 ps of the top's buffers and wires at FF.
set scan_min 37.0
set_input_delay  {*}$outside -min $scan_min [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$port_share * $clk_period}] $part_outputs
set_output_delay {*}$outside -min 0.0                                $part_outputs
