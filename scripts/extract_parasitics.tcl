# ==============================================================================
# extract_parasitics.tcl: SPEF of one level's routed DEF
# ==============================================================================

set level     $::env(EXTRACT_LEVEL)
set def_file  $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

# The settings name the block's views, which only the top reads.
set ::env(LAYOUT_BLOCK_LEF) $::env(EXTRACT_BLOCK_LEF)
set ::env(LAYOUT_BLOCK_LIB) {}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/asap7.cfg.tcl
source $flow_dir/$level.cfg.tcl

set_thread_count [expr {[info exists ::env(EXTRACT_THREADS)] ? $::env(EXTRACT_THREADS) : 4}]

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $level_cfg(macro_lefs)] {
    read_lef $lef
}
read_def $def_file

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.new
file rename -force $spef_file.new $spef_file
puts "extracted [llength [[ord::get_db_block] getNets]] nets of $level into $spef_file"
