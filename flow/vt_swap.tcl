# ==============================================================================
# vt_swap.tcl: setup repair by swaps to SLVT on a routed database
# ==============================================================================

# Only flavours change: the three libraries draw every cell alike but for
# the threshold layers, so wires and fill stay as routed. Each round swaps,
# on every path still under the margin at the corner, the slowest cell that
# has a faster flavour, until no path is left, no cell can be swapped, or a
# limit on swaps or on SLVT cells is reached. Returns instance and old master
# of each swap. The clock trees stay as they are. Port buffers, held by
# dont_touch against repair that would take them out, may change flavour.

proc faster_master {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc worst_slack {corner path_delay} {
    set paths [find_timing_paths -corner $corner -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}

proc swap_to_slvt {corner margin max_rounds max_swaps max_slvt} {
    set block [ord::get_db_block]
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" && [string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set swapped {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set paths [find_timing_paths -corner $corner -path_delay max -slack_max $margin \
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
            if {[dict size $swapped] >= $max_swaps || $slvt >= $max_slvt} {
                break
            }
            dict set swapped $name [[$inst getMaster] getName]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell $name [[faster_master $inst] getName]
            $inst setDoNotTouch $kept
            incr slvt
        }
        puts [format "round %d: %d endpoints under %.1f ps, %d cells swapped in all, worst %.1f ps" \
            $round [llength $paths] $margin [dict size $swapped] [worst_slack $corner max]]
        if {[dict size $swapped] >= $max_swaps || $slvt >= $max_slvt} {
            puts "round $round: limit on swaps or SLVT cells reached"
            break
        }
    }
    return $swapped
}
