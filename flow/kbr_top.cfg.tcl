# ==============================================================================
# kbr_top.cfg.tcl: layout settings of the top level
# ==============================================================================

set level_cfg(macro_lefs)  [list \
    $kit(macro_dir)/lef/fakeram_256x128.lef \
    $kit(macro_dir)/lef/fakeram7_64x256.lef \
    $::env(LAYOUT_BLOCK_LEF)]
set level_cfg(macro_libs)  [list \
    $kit(macro_dir)/lib/NLDM/fakeram_256x128.lib \
    $kit(macro_dir)/lib/NLDM/fakeram7_64x256.lib \
    $::env(LAYOUT_BLOCK_LIB)]

# The SRAMs have one view for every corner, the partition one for each.
set level_cfg(macro_libs,SS) $level_cfg(macro_libs)
if {[info exists ::env(LAYOUT_BLOCK_LIB_FF)]} {
    set level_cfg(macro_libs,FF) [lreplace $level_cfg(macro_libs) end end $::env(LAYOUT_BLOCK_LIB_FF)]
}
if {[info exists ::env(LAYOUT_BLOCK_LIB_TT)]} {
    set level_cfg(macro_libs,TT) [lreplace $level_cfg(macro_libs) end end $::env(LAYOUT_BLOCK_LIB_TT)]
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set floorplan(utilization)      0.52
set floorplan(partition)        kbr_part
set floorplan(channel)          10.80
set floorplan(channel_max)      12.00

# SRAM columns of the spine
set floorplan(staging_master)   fakeram_256x128
set floorplan(staging_band)     10.80
set floorplan(staging_gap)      0.108
set floorplan(flush_master)     fakeram7_64x256
set floorplan(flush_band)       8.10
set floorplan(macro_halo)       {2.0 1.08}

# The spine is never narrower than an SRAM row with the logic its pins face.
set floorplan(staging_logic)    8.10
set floorplan(flush_logic)      10.80

# Orientation of each partition, chosen so that all pin groups meet at the centre.
set floorplan(partitions) {
    u_part0  south  west  R0
    u_part1  south  east  MY
    u_part2  north  west  MX
    u_part3  north  east  R180
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pins(pitch)         0.096
set pins(block_layer)   M4
set pins(north_layer)   M5
set pins(south_layer)   M5
set pins(corner_layer)  M7
set pins(corner_pitch)  0.128
set pins(corner_gap)    1.08
set pins(north) {
    s_splat_tvalid s_splat_tready s_splat_tuser s_splat_tlast s_splat_tdata
    s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_awprot
    s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
    s_axil_bvalid s_axil_bready s_axil_bresp
    s_axil_arvalid s_axil_arready s_axil_araddr s_axil_arprot
    s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
    irq
}
set pins(south) {
    m_pix_tvalid m_pix_tready m_pix_tuser m_pix_tlast m_pix_tdata
}
set pins(scan) {
    scan_mode scan_en scan_in scan_out
}
set pins(corner) {
    clk clk_ctrl_phase core_rst_n ctrl_rst_n
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn(rail_width)      0.018
set pdn(m7_width)        0.544
set pdn(m7_spacing)      0.544
set pdn(m7_pitch)        10.80
# Each M7 pair lies wholly on the SRAMs' M4 supply pins or wholly off them. A
# strap across the end of a pin got a five-cut V4 array, whose 336 nm M5
# landing is an even multiple of the M5 width.
set pdn(m7_offset)       3.00
# The partitions' M5 pins meet M8 through M6 landings as tall as the M8 strap,
# and M6 may be at most 640 nm wide across its direction. At this width the
# V6 and V7 arrays also get the same rows, so M7 encloses the end cuts of V7.
# Each 0.12 um M5 pin has 3.9 ohm/um, so the M8 straps stand as close as the
# 1 um spacing of long M8 edges allows, and the stacks come within 1.6 um of
# any point of a pin.
set pdn(m8_width)        0.640
set pdn(m8_spacing)      1.000
set pdn(m8_pitch)        3.280
set pdn(m8_offset)       4.00
# M9 straps at the widest 2 um and the 1 um spacing of long edges, so that a
# feed point's current spreads over the mesh within a few um.
set pdn(m9_width)        2.000
set pdn(m9_spacing)      1.000
set pdn(m9_pitch)        6.000
set pdn(m9_offset)       4.00
set pdn(cut_pitch_m6_m7) 0.078

# Over each partition an M6 and M7 mesh joins every M5 pin to M8 between the
# M8 stacks as well. M6 runs centred between the M8 straps, 0.25 um clear of
# the stacks' M6 landings. The offsets are strap centres from the lower left
# corner of each copy, which the grid does not mirror. The pin pairs' gaps
# lie 0.126 um past a multiple of 2.7 um in the plain copies and 1.386 um
# past it in the mirrored ones, so M7 stands 0.63 um from the gap's centre
# in both and stays 0.29 um clear of the stacks' M7 landings.
set pdn(part_m6_width)   0.544
set pdn(part_m6_spacing) 1.096
set pdn(part_m6_pitch)   3.280
set pdn(part_m6_offset)  1.588
set pdn(part_m7_width)   0.544
set pdn(part_m7_spacing) 2.156
set pdn(part_m7_pitch)   5.400
set pdn(part_m7_offset)  0.756
set pdn(cut_pitch_m8_m9) 0.114

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 15 pass through the partitions, four each, and 16 to 19 through the spine.
set scan(chains)            20
set scan(partition_chains)  4
set scan(enable)            scan_en
set scan(in_port)           scan_in
set scan(out_port)          scan_out
set scan(exclude)           {u_clock_reset*sync*}
set scan(max_fanout)        16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place(min_layer)   M2
set place(max_layer)   M7
set place(density)     0.60
set place(max_fanout)  16

# Partition pins whose bundles are placed as matched buses
set bus(pins)          bc_*
set bus(max_chain)     3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts(port_buffer)       BUFx4f_ASAP7_75t_L
set cts(gate_master)       ICGx3_ASAP7_75t_SL
set cts(wire_layer)        M5
set cts(buffers)           {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts(cluster_size)      64
set cts(cluster_diameter)  60
set cts(max_skew)          25.0

# One trunk runs from the clock port's corner of the spine to the hub at the
# partitions' clock pins, with a repeater at least every trunk span.
set cts(clock_port)        clk
set cts(trunk_buffer)      BUFx24_ASAP7_75t_SL
set cts(trunk_span)        100.0
set cts(branch_buffer)     BUFx12f_ASAP7_75t_SL
set cts(edge_gap)          1.0

# The spine's flip-flops are balanced to the partitions' mean insertion from
# the partition's own clock tree report.
set cts(partition_report)  [file join [file dirname $::env(LAYOUT_BLOCK_LEF)] cts.rpt]
set cts(macro_masters)     [list $floorplan(staging_master) $floorplan(flush_master) $floorplan(partition)]
set cts(delay_buffer)      BUFx4f_ASAP7_75t_L
set cts(spine_tolerance)   10.0
set cts(max_delay_stages)  12

# The divider takes an early tap, so that the control flip-flops arrive no
# later than the partitions' latest flip-flop, less the allowance. Its lead
# is about 340 ps at SS. The tap named is the latest that the stage may take:
# where it leaves the divider after its target, the stage taps the trunk
# nearer the port, down to the port's own net, and fails beyond that.
set cts(divider_tap)       1
# Routed and extracted, the control flip-flops land later against the
# partitions' latest than this stage estimates: by 24.4 ps with the divider's
# cells sized up (-37.7 ps here, -13.3 ps in the flat clock check), and by
# 49.3 ps with the kit's weakest drives (run record "Control clock tap").
set cts(control_allowance) 35.0
# The divider and the single-input cells after it are sized up, so that
# their delay depends less on the routed load of their short nets.
set cts(divider_master)    SDFHx4_ASAP7_75t_R
set cts(path_drive)        4
set cts(divider)           {u_clock_reset/divider_q*}
set cts(divider_buffer)    u_clock_reset/u_divider_buffer/u_cell
set cts(test_mux)          u_clock_reset/u_clock_mux/u_cell
set cts(control_cells)     {u_clock_reset/phase_retime_q* u_clock_reset/u_divider_buffer/* u_clock_reset/u_clock_mux/*}
set cts(tap_tolerance)     10.0

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set repair(setup_margin)   10.0
set repair(hold_margin)    20.0
set repair(max_buffers)    30

# Most hold repairs here are scan shift hops short by 10 to 30 ps. The kit's
# delay cells, which the platform's *xp* pattern bars, give that in one cell
# where buffers take one or two.
set repair(delay_cells)    {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Over the partitions only M6 and M7 are free for signals.
set route(min_layer)       M2
set route(max_layer)       M7
set route(clock_min_layer) M4

# Wires on M1 jog between two vias on one cell pin, which the deck's V0.M1
# rules reject, so the top's detailed routing starts at M2.
set route(detail_min_layer) M2

# Capacity held back per layer for the router's pin access and vias.
set route(adjustment) {
    M2  0.50
    M3  0.30
    M4  0.20
    M5  0.20
    M6  0.20
    M7  0.20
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

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Placed utilization may rise this far above the floorplan's through buffers and taps.
set checks(utilization_growth) 0.10
