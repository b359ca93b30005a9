# ==============================================================================
# global_place.tcl: timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/3_scan_swap.odb
read_sdc $::env(LAYOUT_SDC)
source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)

# Tie cells are split per load first, because the register files' write masks
# would otherwise hang a thousand pins on one tie cell.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                dict set tie_ports "[$master getName]/[$mterm getName]" 1
            }
        }
    }
}
foreach tie_port [dict keys $tie_ports] {
    repair_tie_fanout -separation 0.5 $tie_port
}

global_placement -timing_driven -density $place(density)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/4_global_place.odb
