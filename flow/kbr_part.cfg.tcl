# ==============================================================================
# kbr_part.cfg.tcl: layout settings of the partition
# ==============================================================================

set level_cfg(macro_lefs)  [list $kit(macro_dir)/lef/fakeregfile_64x64.lef]
set level_cfg(macro_libs)  [list $kit(macro_dir)/lib/NLDM/fakeregfile_64x64.lib]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set floorplan(utilization)     0.54
set floorplan(core_margin)     1.08
set floorplan(file_master)     fakeregfile_64x64
set floorplan(lanes)           4
set floorplan(north_band)      10.80
set floorplan(south_band)      2.16
set floorplan(crossing_gap)    4.32
set floorplan(file_spacing)    0.072
set floorplan(macro_halo)      {2.0 1.08}
set floorplan(min_lane_width)  16.0

# Files block M1 to M4, so east-west wires cross a column only in the bands
# and the gap. The accumulator sits at the north end, nearest the drain outputs.
set floorplan(column)          {slot0 slot1 gap slot2 slot3 accum}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ports run from the north-east corner southward, broadcast bundle first.
set pins(layer)        M4
set pins(pitch)        0.096
set pins(corner_gap)   1.08
set pins(edge_share)   0.25
set pins(order) {
    bc_valid bc_drain bc_first bc_addr bc_q bc_d bc_a bc_opacity bc_color bc_depth
    clk rst
    dr_valid dr_pixels
    scan_en scan_in scan_out
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn(rail_width)   0.018
set pdn(m5_width)     0.120
set pdn(m5_spacing)   0.072
# At a 5.4 um pitch the static drop on VSS was 1.26% against the
# partition's 1% share, mostly along the M1 and M2 rails between straps.
set pdn(m5_pitch)     2.700
set pdn(m5_offset)    0.300
set pdn(pin_layer)    M5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan(chains)       4
set scan(enable)       scan_en
set scan(in_port)      scan_in
set scan(out_port)     scan_out
set scan(exclude)      {}
set scan(max_fanout)   16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place(min_layer)   M2
set place(max_layer)   M5
set place(density)     0.65
set place(max_fanout)  16

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts(port_buffer)       BUFx4f_ASAP7_75t_L
set cts(root_buffer)       BUFx24_ASAP7_75t_SL
set cts(buffers)           {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(wire_layer)        M5
set cts(cluster_size)      64
set cts(cluster_diameter)  60
set cts(gate_master)       ICGx3_ASAP7_75t_SL

# The register files are clocked this much before the mean arrival at their
# lane's flip-flops at SS, for their 50 ps hold. About 50 ps remain at FF.
set cts(file_offset)       90.0
set cts(file_buffer)       BUFx12f_ASAP7_75t_SL
set cts(delay_buffer)      BUFx4f_ASAP7_75t_L
set cts(file_tolerance)    8.0
set cts(max_delay_stages)  8

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set repair(setup_margin)   10.0
# Sign-off picks its own reference register for the port budgets and read
# port hold paths up to 9 ps worse than the flow.
set repair(hold_margin)    20.0
set repair(max_buffers)    30

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route(min_layer)       M2
set route(max_layer)       M5
set route(clock_min_layer) M4

# The router jogs on M1 between two vias on one cell pin, which the deck's
# V0.M1 rules reject, so detailed routing starts at M2 and M1 keeps only
# the cells' own pins.
set route(detail_min_layer) M2

# Capacity held back per layer for the router's pin access and vias.
set route(adjustment) {
    M2  0.50
    M3  0.30
    M4  0.20
    M5  0.20
}
set route(iterations)      64

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set finish(fillers)        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set finish(eco_margin)     29
# Setup slack at SS that the finish stage's swaps to SLVT restore, above
# the flow's extraction, which reads a few ps under sign-off's.
set finish(setup_margin)   10.0
set finish(max_rounds)     100
set finish(max_swaps)      500
set finish(loops)          {insertion */slots_5*/D transmittance */transmittance_6*/D colour */color_sum_8*/D}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Placed utilization may rise this far above the floorplan's through buffers and taps.
set checks(utilization_growth) 0.10
