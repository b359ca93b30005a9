# ==============================================================================
# image.tcl: picture of a placed level
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LAYOUT_LEVEL)
set out_dir  $::env(LAYOUT_DIR)
set ::env(LAYOUT_BLOCK_LEF) [file normalize build/kbr_part/layout/kbr_part.lef]
set ::env(LAYOUT_BLOCK_LIB) [file normalize build/kbr_part/layout/kbr_part.lib]

source $flow_dir/asap7.cfg.tcl
source $flow_dir/$level.cfg.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $level_cfg(macro_lefs)] {
    read_lef $lef
}
read_def $out_dir/6_detail_place.def

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M4 M5 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -resolution 0.1 $out_dir/placed.png
