# ==============================================================================
# kbr_part.func.sdc: 1,200 MHz partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

set clk_period 833.0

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
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the scan enable is held low, so only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Broadcast inputs and drain outputs
# ------------------------------------------------------------------------------

# The spine registers bc_*, rst and dr_* at its edge facing the partition, and
# the partition registers them at its own edge, so each crossing runs register
# to register over a channel of at most 12 um. The outside share holds the
# spine's clock-to-output or setup, the channel and the skew between the spine
# and u_part3, the instance farthest from the clock corner. It gets 60% of the
# period and the partition keeps 40% between its pins and its edge registers.
set outside_share 0.60

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set part_inputs  [get_ports {rst bc_* scan_in*}]
set part_outputs [get_ports {dr_* scan_out*}]

set_input_delay  {*}$outside -max [expr {$outside_share * $clk_period}] $part_inputs
set_input_delay  {*}$outside -min 0.0                                   $part_inputs

# Scan inputs come unregistered from the top's scan ports and cross at least
# 44.2 ps (5.31%) of the grade top's buffers and wires at FF, so their hold
# budget starts 5.0% of the period (41.7 ps) after the clock.
set scan_min [expr {0.050 * $clk_period}]
set_input_delay  {*}$outside -min $scan_min [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$outside_share * $clk_period}] $part_outputs
set_output_delay {*}$outside -min 0.0                                   $part_outputs
