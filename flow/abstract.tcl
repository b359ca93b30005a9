# ==============================================================================
# abstract.tcl: LEF and one corner's timing view of a routed partition
# ==============================================================================

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
set timing_corners [list $::env(LAYOUT_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

# The top's placement and routing read views of the routed partition from
# before its spare cells, and everything after them the final views.
set view_db [expr {[info exists ::env(LAYOUT_VIEW_DB)] ? $::env(LAYOUT_VIEW_DB) : "10_finish.odb"}]
read_db $out_dir/$view_db
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Layers up to the partition's top routing layer are closed over the whole
# outline, so the top routes over it on M6 and above only.
if {[info exists ::env(LAYOUT_VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_VIEW_LEF)
}
write_timing_model -library_name ${level}_$::env(LAYOUT_CORNER) $::env(LAYOUT_VIEW_LIB)
