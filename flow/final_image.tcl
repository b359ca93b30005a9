# ==============================================================================
# final_image.tcl: picture of a routed level
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LAYOUT_LEVEL)
set out_dir  $::env(LAYOUT_DIR)

source $flow_dir/asap7.cfg.tcl
source $flow_dir/$level.cfg.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $level_cfg(macro_lefs)] {
    read_lef $lef
}
read_def $out_dir/final.def

gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $out_dir/final.png
