# ==============================================================================
# kbr_top.func.sdc: 1,200 MHz top-level constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

set clk_period 833.0

create_clock -name clk -period $clk_period [get_ports clk]

# ------------------------------------------------------------------------------
# Clock clk_ctrl
# ------------------------------------------------------------------------------

# The divider register feeds the control tree through one buffer. The clock is
# defined on that buffer's output, because the tree builder fails on a clock
# defined on a register's own output pin.
create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_reset/u_divider_buffer/u_cell/Y]

# ------------------------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The staging and flush SRAMs have one typical view for all corners, so they
# take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the test clock mux passes clk_ctrl and the reset
# synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: the scan enable is held low, so only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

# The test clock mux is one AO22 cell. Its arc from the test input is
# disabled, because case analysis alone leaves clk in that cell's clock
# network and every control register would count as clocked by both clocks.
set_disable_timing -from B1 -to Y [get_cells u_clock_reset/u_clock_mux/u_cell]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival clk_ctrl]

# ------------------------------------------------------------------------------
# Splat input, AXI4-Stream on clk
# ------------------------------------------------------------------------------

set splat_delay [expr {0.3998 * $clk_period}]
set splat_in    [get_ports s_splat_* -filter "direction == input"]
set splat_out   [get_ports s_splat_* -filter "direction == output"]

set_input_delay  {*}$core_edge -max $splat_delay $splat_in
set_input_delay  {*}$core_edge -min 0.0          $splat_in
set_output_delay {*}$core_edge -max $splat_delay $splat_out
set_output_delay {*}$core_edge -min 0.0          $splat_out

# ------------------------------------------------------------------------------
# Pixel output, AXI4-Stream on clk
# ------------------------------------------------------------------------------

set pixel_delay [expr {0.5011 * $clk_period}]
set pixel_in    [get_ports m_pix_* -filter "direction == input"]
set pixel_out   [get_ports m_pix_* -filter "direction == output"]

set_input_delay  {*}$core_edge -max $pixel_delay $pixel_in
set_input_delay  {*}$core_edge -min 0.0          $pixel_in
set_output_delay {*}$core_edge -max $pixel_delay $pixel_out
set_output_delay {*}$core_edge -min 0.0          $pixel_out

# ------------------------------------------------------------------------------
# Control, AXI4-Lite and irq on clk_ctrl
# ------------------------------------------------------------------------------

# The share is rounded up to 54.91%, as in the base, so that the budget
# (914.8 ps) is never under the 914.6 ps outside the block.
set control_delay [expr {0.5491 * 2.0 * $clk_period}]
set control_in    [get_ports s_axil_* -filter "direction == input"]
set control_out   [concat [get_ports s_axil_* -filter "direction == output"] [get_ports irq]]

set_input_delay  {*}$control_edge -max $control_delay $control_in
set_input_delay  {*}$control_edge -min 0.0            $control_in
set_output_delay {*}$control_edge -max $control_delay $control_out
set_output_delay {*}$control_edge -min 0.0            $control_out

# ------------------------------------------------------------------------------
# Clock phase and scan ports on clk
# ------------------------------------------------------------------------------

set other_delay [expr {0.50 * $clk_period}]
set other_in    [get_ports {clk_ctrl_phase scan_mode scan_en scan_in*}]
set other_out   [get_ports scan_out*]

set_input_delay  {*}$core_edge -max $other_delay $other_in
set_input_delay  {*}$core_edge -min 0.0          $other_in
set_output_delay {*}$core_edge -max $other_delay $other_out
set_output_delay {*}$core_edge -min 0.0          $other_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# core_rst_n is asynchronous and enters a two-register synchronizer on clk.
# Its delay counts from the ideal edge, not from the mean arrival at the
# registers, because the bound ignores clock latency and an input delay that
# carries the tree's 490 ps would use up the bound on its own. Half a period
# is left outside and half for the wire to the first stage, so the reset
# reaches the synchronizer within one period and the second stage keeps a
# whole period to resolve. It has no hold relation to any clock.
set core_reset [get_ports core_rst_n]
set_input_delay -clock clk -max $other_delay $core_reset
set_input_delay -clock clk -min 0.0          $core_reset
set_max_delay -ignore_clock_latency $clk_period -from $core_reset
set_false_path -hold -from $core_reset

# ctrl_rst_n is asynchronous and enters a two-register synchronizer on
# clk_ctrl. It is bounded in the same way against the control period, half
# outside and half on chip, and it has no hold relation to any clock.
set control_reset [get_ports ctrl_rst_n]
set_input_delay -clock clk_ctrl -max $clk_period $control_reset
set_input_delay -clock clk_ctrl -min 0.0         $control_reset
set_max_delay -ignore_clock_latency [expr {2.0 * $clk_period}] -from $control_reset
set_false_path -hold -from $control_reset
