# ==============================================================================
# kbr_top.shift.sdc: 1,200 MHz top-level constraints, scan shift and capture
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

set clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The staging and flush SRAMs have one typical view for all corners, so they
# take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode: the test clock mux gives the control domain clk, the reset
# synchronizers are bypassed and every clock gate is open. scan_en is left
# free, so that setup and hold are checked on the shift paths and on the
# capture paths alike.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set port_delay [expr {0.50 * $clk_period}]
set port_out   [all_outputs]
set port_in    [get_ports {s_splat_* m_pix_* s_axil_* clk_ctrl_phase scan_*} -filter "direction == input"]

set_input_delay  {*}$core_edge -max $port_delay $port_in
set_input_delay  {*}$core_edge -min 0.0         $port_in
set_output_delay {*}$core_edge -max $port_delay $port_out
set_output_delay {*}$core_edge -min 0.0         $port_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# core_rst_n and ctrl_rst_n are asynchronous and enter two-register
# synchronizers, which this mode bypasses but still clocks. As in functional
# mode, each counts from the ideal edge, because the bound ignores clock
# latency, and gets half a period outside and half on chip. Neither has a
# hold relation to any clock.
set resets [get_ports {core_rst_n ctrl_rst_n}]
set_input_delay -clock clk -max $port_delay $resets
set_input_delay -clock clk -min 0.0         $resets
set_max_delay -ignore_clock_latency $clk_period -from $resets
set_false_path -hold -from $resets
