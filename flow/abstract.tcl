# ==============================================================================
# abstract.tcl: LEF and timing view of a placed partition
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/6_detail_place.odb
read_sdc $::env(LAYOUT_SDC)
source $kit(rc)
estimate_parasitics -placement

# Layers up to the partition's top routing layer are closed over the whole
# outline, so the top routes over it on M6 and above only.
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
write_timing_model -library_name ${level}_$kit(corner) $out_dir/$level.lib
