# ==============================================================================
# scan_route.tcl: least delay from the top's scan ports to the partitions
# ==============================================================================

# The partition's scan inputs are not registered in the spine, so their hold
# budget starts where the top's shortest route from a scan port ends. The
# route is read at FF on the routed top with the partition's FF view.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set ::env(LAYOUT_BLOCK_LEF) {}
set ::env(LAYOUT_BLOCK_LIB) {}
source $flow_dir/asap7.cfg.tcl
source $flow_dir/kbr_top.cfg.tcl
set partitions [lmap {instance side column orient} $floorplan(partitions) {set instance}]

foreach file [list $::env(SCAN_NETLIST) $::env(SCAN_SPEF) $::env(SCAN_PART_LIB) $::env(SCAN_SDC)] {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}

foreach lib [concat $kit(libs,FF) [lrange $level_cfg(macro_libs) 0 end-1] $::env(SCAN_PART_LIB)] {
    read_liberty $lib
}
read_verilog $::env(SCAN_NETLIST)
link_design kbr_top
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set report [open $::env(SCAN_REPORT) w]
puts $report "Scan port to partition scan input, mode func, corner FF, extracted"
puts $report ""
puts $report [format "%-22s %-24s %10s" port "partition pin" "route ps"]
set routes {}
foreach instance $partitions {
    foreach pin [get_pins $instance/scan_in*] {
        set path [lindex [find_timing_paths -from [get_ports scan_in*] -to $pin -path_delay min \
            -group_path_count 1] 0]
        if {$path eq ""} {
            error "no path from a scan port to [get_full_name $pin]"
        }
        set points [get_property $path points]
        set first [lindex $points 0]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property $first arrival]}]
        lappend routes $delay
        puts $report [format "%-22s %-24s %10.1f" [get_full_name [get_property $first pin]] \
            [get_full_name $pin] $delay]
    }
}
if {![llength $routes]} {
    error "no partition scan input found"
}
set least [tcl::mathfunc::min {*}$routes]
set period [get_property [get_clocks clk] period]
puts $report ""
puts $report [format "least route %.1f ps, %.2f%% of the %.1f ps period" $least [expr {100.0 * $least / $period}] $period]
close $report
puts [format "scan route: least %.1f ps over %d inputs, %.2f%% of %.1f ps" $least [llength $routes] \
    [expr {100.0 * $least / $period}] $period]
