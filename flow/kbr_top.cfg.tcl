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
set pdn(m7_offset)       2.00
set pdn(m8_width)        1.600
set pdn(m8_spacing)      1.600
set pdn(m8_pitch)        20.00
set pdn(m8_offset)       4.00
set pdn(m9_width)        1.600
set pdn(m9_spacing)      1.600
set pdn(m9_pitch)        20.00
set pdn(m9_offset)       4.00
set pdn(cut_pitch_m6_m7) 0.078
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

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Placed utilization may rise this far above the floorplan's through buffers and taps.
set checks(utilization_growth) 0.10
