# ==============================================================================
# eco.tcl: timing ECO round on a routed level
# ==============================================================================

set timing_corners {SS FF}
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow vt_swap.tcl]

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Setup slack kept at SS over the revision's period, for the difference
# between the flow's extraction and sign-off's.
set eco(setup_margin)  8.0
set eco(hold_margin)   3.0
set eco(max_rounds)    200
# Share of the level's instances that may be touched, in percent.
set eco(max_touched)   3.0
set eco(max_slvt)      35.0

# ------------------------------------------------------------------------------
# Instances of the base revision
# ------------------------------------------------------------------------------

set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match spare_g* [$inst getName]]} {
        continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set touch_limit [expr {int(floor($counted * $eco(max_touched) / 100.0))}]
set slvt_limit  [expr {int(floor($counted * $eco(max_slvt) / 100.0))}]
puts [format "base: %d instances, %d SLVT, touch limit %d" $counted $slvt $touch_limit]

set before_setup [worst_slack SS max]
set before_hold  [worst_slack FF min]
puts [format "before: setup %.1f ps (SS), hold %.1f ps (FF)" $before_setup $before_hold]

# ------------------------------------------------------------------------------
# Vt swaps
# ------------------------------------------------------------------------------

set swapped [swap_to_slvt SS $eco(setup_margin) $eco(max_rounds) $touch_limit $slvt_limit]
set slvt [expr {$slvt + [dict size $swapped]}]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    error "check_placement: $message"
}

set filler_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $finish(fillers) {
        if {[string match $pattern $master]} {
            dict set filler_masters $master 1
        }
    }
}
# Named as the flow's last stage, so that the flow's abstract script writes
# the revision's views from it.
write_db      $out_dir/10_finish.odb
write_def     $out_dir/final.def
write_verilog -remove_cells [dict keys $filler_masters] $out_dir/final.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set after_setup [worst_slack SS max]
set after_hold  [worst_slack FF min]
set report [open $out_dir/eco.rpt w]
puts $report [format "%-36s %8d" "instances of the base revision" $counted]
puts $report [format "%-36s %8d" "cells swapped to SLVT" [dict size $swapped]]
puts $report [format "%-36s %8.2f %%" "instances touched" [expr {100.0 * [dict size $swapped] / $counted}]]
puts $report [format "%-36s %8.2f %%" "SLVT share" [expr {100.0 * $slvt / $counted}]]
puts $report [format "%-36s %8.1f ps" "worst setup slack (SS), before" $before_setup]
puts $report [format "%-36s %8.1f ps" "worst setup slack (SS), after" $after_setup]
puts $report [format "%-36s %8.1f ps" "worst hold slack (FF), before" $before_hold]
puts $report [format "%-36s %8.1f ps" "worst hold slack (FF), after" $after_hold]
close $report

set channel [open $out_dir/eco_swaps.rpt w]
dict for {name from} $swapped {
    puts $channel [format "%-60s %-28s %s" $name $from [[[$block findInst $name] getMaster] getName]]
}
close $channel

if {$after_setup < 0} {
    puts [format "WARNING: setup slack %.1f ps at SS after the round" $after_setup]
}
if {$after_hold < $eco(hold_margin)} {
    error [format "hold slack %.1f ps at FF after the round, under the %.1f ps margin" $after_hold $eco(hold_margin)]
}
