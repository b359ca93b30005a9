# ==============================================================================
# asap7.cfg.tcl: ASAP7 kit files and cells for layout
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set kit(tech_lef)   $platform_dir/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs)  [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit(corner)     SS
# TT serves only the partition's typical timing view, which sign-off reads.
set kit(corners)    {SS FF TT}
foreach corner $kit(corners) {
    set kit(libs,$corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend kit(libs,$corner) [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
        }
    }
}
set kit(libs)       $kit(libs,$kit(corner))
set kit(macro_dir)  $platform_dir

# ------------------------------------------------------------------------------
# Rows, tracks and cells
# ------------------------------------------------------------------------------

set kit(site)           asap7sc7p5t
set kit(row_height)     0.270
set kit(site_width)     0.054
set kit(tracks)         $platform_dir/openRoad/make_tracks.tcl
set kit(rc)             $platform_dir/setRC.tcl
set kit(tap_cell)       TAPCELL_ASAP7_75t_R
set kit(tap_distance)   25
set kit(dont_use)       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set kit(max_slvt)       35.0
set kit(m4_pitch)       0.048
set kit(m4_offset)      0.012
set kit(m5_pitch)       0.048
set kit(m5_offset)      0.012
set kit(m7_pitch)       0.064
set kit(m7_offset)      0.016

# Scan twins keep the QN output, so the swap never changes polarity.
set kit(scan_twin)      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
