# ==============================================================================
# detail_place.tcl: legal placement, reports and placement checks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/5_scan_stitch.odb

# ------------------------------------------------------------------------------
# Constraints of mode func
# ------------------------------------------------------------------------------

# Each object query of the constraints is counted while they are read, so
# that one matching nothing fails the stage instead of passing as a warning.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query counted_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [counted_QUERY {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(LAYOUT_SDC)
foreach query $queries {
    rename $query {}
    rename counted_$query $query
}

source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)

# ------------------------------------------------------------------------------
# Matched bundles
# ------------------------------------------------------------------------------

# Each bit of a bundle to a partition leaves its register through an output
# cell and at times a repair buffer. These cells stand in the spine row that
# the bit's pin faces, at the edge and in pin order, output cells first, so
# that every bit crosses the channel on one straight track of about equal
# length. They are fixed before the rest is legalized around them.
proc cell_driving {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc first_free_x {row_box x direction width fixed} {
    while 1 {
        set moved 0
        set x0 [expr {$direction > 0 ? $x : $x - $width}]
        foreach box $fixed {
            if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} {
                continue
            }
            if {$x0 < [$box xMax] && [$box xMin] < $x0 + $width} {
                set x [expr {$direction > 0 ? [$box xMax] : [$box xMin]}]
                set x0 [expr {$direction > 0 ? $x : $x - $width}]
                set moved 1
            }
        }
        if {!$moved} {
            return $x
        }
    }
}

set bundle_cells 0
if {[info exists bus(pins)]} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            lappend fixed [$inst getBBox]
        }
    }

    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne $floorplan(partition)} {
            continue
        }
        set by_row {}
        foreach iterm [$partition getITerms] {
            if {![string match $bus(pins) [[$iterm getMTerm] getName]]} {
                continue
            }
            set chain {}
            set net [$iterm getNet]
            while {[set cell [cell_driving $net]] ne ""} {
                lappend chain $cell
                if {[[$cell getMaster] isSequential] || [llength $chain] > $bus(max_chain)} {
                    break
                }
                set inputs [lsearch -all -inline -not [lmap input [$cell getITerms] {
                    expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [$input getNet] : ""}}] {}]
                if {[llength $inputs] != 1} {
                    break
                }
                set net [lindex $inputs 0]
            }
            if {[llength $chain] == 0 || ![[[lindex $chain end] getMaster] isSequential]} {
                error "bundle pin [$partition getName]/[[$iterm getMTerm] getName] is not driven through buffers from a register"
            }
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set facing ""
            set gap 1e12
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                set row_gap [expr {min(abs([$row_box xMin] - $pin_x), abs([$row_box xMax] - $pin_x))}]
                if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax] && $row_gap < $gap} {
                    set facing $row
                    set gap $row_gap
                }
            }
            if {$facing eq ""} {
                error "bundle pin [$partition getName]/[[$iterm getMTerm] getName] faces no row of the spine"
            }
            dict lappend by_row $facing [list $pin_y $chain $pin_x]
        }

        dict for {row bits} $by_row {
            set row_box [$row getBBox]
            set row_y [$row_box yMin]
            set bits [lsort -real -index 0 $bits]
            set direction [expr {[lindex $bits 0 2] < [$row_box xMin] ? 1 : -1}]
            set x [expr {$direction > 0 ? [$row_box xMin] : [$row_box xMax]}]
            for {set stage 0} {$stage <= $bus(max_chain)} {incr stage} {
                foreach bit $bits {
                    set inst [lindex $bit 1 $stage]
                    if {$inst eq ""} {
                        continue
                    }
                    set width [[$inst getMaster] getWidth]
                    set x [first_free_x $row_box $x $direction $width $fixed]
                    $inst setOrient [$row getOrient]
                    $inst setLocation [expr {$direction > 0 ? $x : $x - $width}] $row_y
                    $inst setPlacementStatus FIRM
                    lappend fixed [$inst getBBox]
                    set x [expr {$direction > 0 ? $x + $width : $x - $width}]
                    incr bundle_cells
                }
            }
        }
    }
    puts "matched bundles: $bundle_cells cells fixed at the spine's edges"
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

set failures {}

detailed_placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
estimate_parasitics -placement

write_db      $out_dir/6_detail_place.odb
write_def     $out_dir/6_detail_place.def
write_verilog $out_dir/6_detail_place.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# At the top the partitions and their channels count neither as cells nor as core.
set partition_master [expr {[info exists floorplan(partition)] ? $floorplan(partition) : ""}]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master getName] eq $partition_master} {
        continue
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set excluded_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set excluded_area [expr {$excluded_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set level_core [expr {$core_area - $excluded_area}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $level_core}]

set report [open $out_dir/place.rpt w]
puts $report [format "%-32s %12.1f um2" "core area of the level" $level_core]
puts $report [format "%-32s %12.1f um2" "standard cells" $cell_area]
puts $report [format "%-32s %12.1f um2" "tap cells" $tap_area]
puts $report [format "%-32s %12.1f um2" "macros" $macro_area]
puts $report [format "%-32s %12.1f %%" "utilization" $utilization]
puts $report [format "%-32s %12.3f ns" "worst setup slack (SS)" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "%-32s %12.3f ns" "total negative slack (SS)" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $report

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/place_paths.rpt
report_design_area

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach entry $unmatched {
    lappend failures "constraint matches nothing: $entry"
}

check_setup -unconstrained_endpoints -verbose > $out_dir/unconstrained.rpt
set channel [open $out_dir/unconstrained.rpt]
set text [read $channel]
close $channel
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    lappend failures "$count unconstrained endpoints (unconstrained.rpt)"
}

# Macros must be fixed, on the manufacturing grid, inside the core and apart.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Every supply pin must be on its net, and each net must form one grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {$level eq "kbr_part"} {
        set grid_check [catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} message]
    } else {
        set grid_check [catch {check_power_grid -net $net -dont_require_terminals -error_file $out_dir/grid_$net.rpt} message]
    }
    if {$grid_check} {
        lappend failures "power grid $net: $message"
    }
}

set channel [open $out_dir/place_checks.rpt w]
puts $channel [expr {[llength $failures] ? [join $failures \n] : "all placement checks passed"}]
close $channel
if {[llength $failures]} {
    error "[llength $failures] placement checks failed:\n[join [lrange $failures 0 19] \n]"
}
