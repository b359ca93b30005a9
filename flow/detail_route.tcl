# ==============================================================================
# detail_route.tcl: detailed routing and antenna check
# ==============================================================================

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/8_global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $route(detail_min_layer) \
    -top_routing_layer $route(max_layer) \
    -droute_end_iter $route(iterations) \
    -output_drc $out_dir/route_drc.rpt \
    -verbose 1

write_db $out_dir/9_detail_route.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $out_dir/antenna.rpt]

set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set channel [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

set report [open $out_dir/detail_route.rpt w]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d" "antenna violations" $antennas]
close $report
