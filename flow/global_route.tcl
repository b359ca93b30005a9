# ==============================================================================
# global_route.tcl: global routing, repair on routed estimates
# ==============================================================================

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

# Repairs move cells, so their nets are routed again within one edit session.
global_route -start_incremental
repair_design
repair_timing -setup \
    -setup_margin $repair(setup_margin) \
    -max_buffer_percent $repair(max_buffers)

# Delay cells, where the level names them, serve hold repair alone, so that
# no slew or setup buffer becomes one.
if {[info exists repair(delay_cells)]} {
    unset_dont_use [get_lib_cells $repair(delay_cells)]
}
repair_timing -hold \
    -hold_margin $repair(hold_margin) \
    -max_buffer_percent $repair(max_buffers)
set_dont_use $kit(dont_use)
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
if {[catch {check_placement -verbose} message]} {
    error "check_placement: $message"
}

write_db $out_dir/8_global_route.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The congestion report lists each gcell edge over its adjusted capacity.
set channel [open $out_dir/congestion.rpt]
set overflow_edges [regexp -all -line {^violation type:} [read $channel]]
close $channel

set report [open $out_dir/global_route.rpt w]
puts $report [format "%-28s %8d" "edges over adjusted capacity" $overflow_edges]
puts $report [format "%-28s %8.1f ps" "worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-28s %8.1f ps" "total negative slack" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-28s %8.1f ps" "worst hold slack" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report

foreach corner $timing_corners {
    report_checks -corner $corner -path_delay min -group_path_count 3 -format end
    report_checks -corner $corner -path_delay max -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
