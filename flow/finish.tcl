# ==============================================================================
# finish.tcl: fill, final views and routed timing
# ==============================================================================

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] vt_swap.tcl]

read_db $out_dir/9_spares.odb

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# From run to run, placement and routing leave a level's slowest paths a few
# ps either side of the margin, so the last misses are swapped to SLVT here,
# on the routed wires.
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Spare cells are not design cells, so the SLVT share leaves them out.
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_g* [$inst getName]]} {
        incr counted
    }
}
set swapped [swap_to_slvt SS $finish(setup_margin) $finish(max_rounds) $finish(max_swaps) \
    [expr {int($counted * $kit(max_slvt) / 100.0)}]]
set channel [open $out_dir/swaps.rpt w]
dict for {name from} $swapped {
    puts $channel [format "%-60s %-28s %s" $name $from [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}
close $channel

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Fillers only: decap cells put in after routing can break spacing to wires.
filler_placement $finish(fillers)
global_connect

# Fillers have no Liberty view, so the netlist leaves them out by name.
set filler_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $finish(fillers) {
        if {[string match $pattern $master]} {
            dict set filler_masters $master 1
        }
    }
}
set filler_masters [dict keys $filler_masters]
if {[catch {check_placement -verbose} message]} {
    error "check_placement: $message"
}

write_db      $out_dir/10_finish.odb
write_def     $out_dir/final.def
write_verilog -remove_cells $filler_masters $out_dir/final.v

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes above.
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set report [open $out_dir/finish.rpt w]
foreach corner $timing_corners {
    foreach {check path_delay} {setup max hold min} {
        # Worst over every path group, not the first group listed
        set paths [find_timing_paths -corner $corner -path_delay $path_delay -group_path_count 1 -sort_by_slack]
        set slack [get_property [lindex $paths 0] slack]
        puts $report [format "%-28s %8.1f ps" "worst $check slack ($corner)" $slack]
    }
}
puts $report [format "%-28s %8.1f ps" "total negative slack" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-28s %8d" "cells swapped to SLVT" [dict size $swapped]]
close $report

# ------------------------------------------------------------------------------
# Margin for the 1,100 MHz revision
# ------------------------------------------------------------------------------

# The ECO revision runs at 909 ps, 29 ps shorter, so every endpoint under
# 29 ps of setup slack at SS is work for the ECO. The one-cycle loops cannot
# be retimed there, so their own worst slack is reported apart.
if {![info exists finish(loops)]} {
    set finish(loops) {}
}
set report [open $out_dir/eco_margin.rpt w]
set short [find_timing_paths -corner SS -path_delay max -slack_max $finish(eco_margin) \
    -group_path_count 1000000 -endpoint_path_count 1]
puts $report [format "%-34s %8d" "endpoints under $finish(eco_margin) ps (SS)" [llength $short]]
foreach {loop pattern} $finish(loops) {
    set loop_pins [get_pins -quiet -hierarchical $pattern]
    if {![llength $loop_pins]} {
        error "no register of the $loop loop matches $pattern"
    }
    set worst [find_timing_paths -corner SS -path_delay max -to $loop_pins]
    if {![llength $worst]} {
        error "no path to the $loop loop"
    }
    puts $report [format "%-34s %8.1f ps" "worst $loop loop slack (SS)" [get_property [lindex $worst 0] slack]]
}
foreach path $short {
    puts $report [format "%-60s %8.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $report

# ------------------------------------------------------------------------------
# Matched bundles
# ------------------------------------------------------------------------------

# Routed length of each bundle net from its output cell to the partition pin.
if {[info exists bus(pins)]} {
    set report [open $out_dir/bundles.rpt w]
    puts $report [format "%-10s %6s %10s %10s %10s %10s" bundle nets "min um" "max um" "mean um" "spread um"]
    foreach partition [[ord::get_db_block] getInsts] {
        if {[[$partition getMaster] getName] ne $floorplan(partition)} {
            continue
        }
        set lengths {}
        foreach iterm [$partition getITerms] {
            if {![string match $bus(pins) [[$iterm getMTerm] getName]]} {
                continue
            }
            set wire [[$iterm getNet] getWire]
            if {$wire eq "NULL"} {
                error "bundle net [[$iterm getNet] getName] is not routed"
            }
            lappend lengths [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        }
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        puts $report [format "%-10s %6d %10.2f %10.2f %10.2f %10.2f" [$partition getName] [llength $lengths] \
            $shortest $longest [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [expr {$longest - $shortest}]]
    }
    close $report
}

foreach corner $timing_corners {
    report_checks -corner $corner -path_delay min -group_path_count 3 -format end
    report_checks -corner $corner -path_delay max -group_path_count 3 -format end
    report_clock_skew -corner $corner
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
