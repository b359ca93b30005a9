# ==============================================================================
# setup.tcl: settings and libraries read by every stage
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LAYOUT_LEVEL)
set out_dir  $::env(LAYOUT_DIR)

source $flow_dir/asap7.cfg.tcl
source $flow_dir/$level.cfg.tcl

set_thread_count $::env(LAYOUT_THREADS)

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
    read_lef $lef
}
foreach lef $level_cfg(macro_lefs) {
    read_lef $lef
}

# Stages from the clock tree on name their corners before sourcing this file.
if {[info exists timing_corners]} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        set macro_libs [expr {[info exists level_cfg(macro_libs,$corner)] ? \
            $level_cfg(macro_libs,$corner) : $level_cfg(macro_libs)}]
        foreach lib [concat $kit(libs,$corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $kit(libs) $level_cfg(macro_libs)] {
        read_liberty $lib
    }
}

# Constraints of mode func for the stages from the clock tree on. The scan
# enable is freed from its case analysis there, so that hold repair also sees
# the shift paths into SI, and it gets the shift mode's hold budget, so that
# its paths into SE are repaired too. Its setup is not checked at the core
# period, because it switches only in mode shift, at 100 MHz, and sign-off
# times that mode at its own period.
proc read_constraints {} {
    read_sdc $::env(LAYOUT_SDC)
    set enable [get_ports $::scan(enable)]
    unset_case_analysis $enable
    set_input_delay -min 0.0 {*}[at_mean_arrival [get_name [lindex [all_clocks] 0]]] $enable
    set_false_path -setup -from $enable
    source $::kit(rc)
    set_wire_rc -clock -layer $::cts(wire_layer)
}
