# ==============================================================================
# flat_timing.tcl: flat setup and hold across both levels
# ==============================================================================

set mode        $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
# The ECO revision's constraints stand in a folder of their own.
set sdc_dir     [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : [file join [file dirname [info script]] .. sdc]}]
set sdc_file    [file normalize [file join $sdc_dir kbr_top.$mode.sdc]]

source [file join [file dirname [info script]] flat_design.tcl]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The built tree is timed as it stands, and the port budgets count from the
# mean arrival over the registers of both levels.
set ::clock_tree_built 1
lassign [logged [list read_sdc $sdc_file]] result sdc_log
if {[regexp {Warning|Error} $sdc_log]} {
    error "$sdc_file does not apply cleanly to the flat design"
}
set_propagated_clock [all_clocks]

# The top's constraints derate only its own SRAMs. The register files take
# the partition's 10% as well, because their view is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$file_master]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$file_master]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set worst_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns_setup   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set tns_hold    [expr {[sta::total_negative_slack_cmd min] * 1e12}]
foreach value [list $worst_setup $worst_hold $tns_setup $tns_hold] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "no timed path in mode $mode at $corner"
    }
}

set report [open $report_file.new w]
puts $report "Flat timing of kbr_top, mode $mode, corner $corner"
puts $report [format "%-34s %s" "netlists" "$top_netlist, $part_netlist"]
puts $report [format "%-34s %s" "parasitics" "$top_spef, $part_spef ([join $partitions {, }])"]
puts $report [format "%-34s %s" "constraints" $sdc_file]
puts $report [format "%-34s %d" "leaf cells" $leaf_count]
puts $report ""
puts $report [format "%-34s %10.1f ps" "worst setup slack ($mode, $corner)" $worst_setup]
puts $report [format "%-34s %10.1f ps" "setup TNS ($mode, $corner)" $tns_setup]
puts $report [format "%-34s %10.1f ps" "worst hold slack ($mode, $corner)" $worst_hold]
puts $report [format "%-34s %10.1f ps" "hold TNS ($mode, $corner)" $tns_hold]
puts $report ""

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach {check path_delay} {setup max hold min} {
    sta::with_output_to_variable endpoints [list report_checks -path_delay $path_delay \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1]
    sta::with_output_to_variable worst [list report_checks -path_delay $path_delay \
        -fields {slew capacitance fanout} -digits 1]
    puts $report "Worst $check endpoints, ten of each path group"
    puts $report $endpoints
    puts $report "Worst $check path"
    puts $report $worst
}
close $report
check_inputs_unchanged
file rename -force $report_file.new $report_file

set verdict [expr {$worst_setup < 0 || $worst_hold < 0 ? "FAIL" : "PASS"}]
puts [format "flat timing %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f): %s" \
    $mode $corner $worst_setup $tns_setup $worst_hold $tns_hold $verdict]
if {$verdict eq "FAIL"} {
    exit 1
}
