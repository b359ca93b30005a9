# ==============================================================================
# eco.tcl: timing ECO round on a routed level
# ==============================================================================

set timing_corners {SS FF}
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set db    [ord::get_db]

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
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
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

proc worst_slack {corner path_delay} {
    set paths [find_timing_paths -corner $corner -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}

set before_setup [worst_slack SS max]
set before_hold  [worst_slack FF min]
puts [format "before: setup %.1f ps (SS), hold %.1f ps (FF)" $before_setup $before_hold]

# ------------------------------------------------------------------------------
# Vt swaps
# ------------------------------------------------------------------------------

# Only flavours change: the three libraries draw every cell alike but for
# the threshold layers, so wires and fill stay as routed. Each round swaps,
# on every path still under the margin, the slowest cell that has a faster
# flavour, to SLVT.
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

set swapped {}
set round 0
while {$round < $eco(max_rounds)} {
    set paths [find_timing_paths -corner SS -path_delay max -slack_max $eco(setup_margin) \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set chosen {}
    foreach path $paths {
        set best ""
        set best_delay -1
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && $previous ne "" && [faster_master $inst] ne "" \
                    && ![dict exists $swapped [$inst getName]] && ![dict exists $chosen [$inst getName]]} {
                    set delay [expr {$arrival - $previous}]
                    if {$delay > $best_delay} {
                        set best $inst
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        if {$best ne ""} {
            dict set chosen [$best getName] $best
        }
    }
    if {![dict size $chosen]} {
        puts "round $round: [llength $paths] endpoints under the margin, no cell left to swap"
        break
    }
    dict for {name inst} $chosen {
        if {[dict size $swapped] >= $touch_limit || $slvt >= $slvt_limit} {
            break
        }
        set from [[$inst getMaster] getName]
        replace_cell $name [[faster_master $inst] getName]
        dict set swapped $name $from
        incr slvt
    }
    incr round
    puts [format "round %d: %d endpoints under %.1f ps, %d cells swapped in all, worst %.1f ps" \
        $round [llength $paths] $eco(setup_margin) [dict size $swapped] [worst_slack SS max]]
    if {[dict size $swapped] >= $touch_limit || $slvt >= $slvt_limit} {
        puts "round $round: touch or SLVT limit reached"
        break
    }
}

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
puts $report [format "%-36s %8d" "rounds" $round]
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
