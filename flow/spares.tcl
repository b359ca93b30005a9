# ==============================================================================
# spares.tcl: spare cell groups in free sites of the routed level
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] $level.spares.tcl]

read_db $out_dir/9_detail_route.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Design cells before insertion
# ------------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Wire lengths of the routed nets, to count the nets that the tie nets' routing
# disturbs.
set wires_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires_before [$net getName] [$wire getLength]
    }
}

# ------------------------------------------------------------------------------
# Standard-cell area
# ------------------------------------------------------------------------------

# Macros with their halos, and placement blockages, are outside the
# standard-cell area.
lassign $floorplan(macro_halo) halo_x halo_y
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend blocked [list \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}

proc in_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Rows by their lower edge. Macros split a row into segments of one index.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [[$block getCoreArea] yMin]
set row_count  0
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(double([$box yMin] - $row_base) / $row_height))}]
    lappend segments($index) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    set row_y($index) [$box yMin]
    set row_count [expr {max($row_count, $index + 1)}]
}

array set used {}
proc occupy {x0 y0 x1 y1} {
    set first [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
    set last  [expr {int(ceil(double($y1 - $::row_base) / $::row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend ::used($index) [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $blocked {
    occupy {*}$box
}

# Free intervals of one row index, as {x0 x1 site_width orient segment_x0}.
proc free_intervals {index} {
    if {![info exists ::segments($index)]} {
        return {}
    }
    set taken [expr {[info exists ::used($index)] ? [lsort -integer -index 0 $::used($index)] : {}}]
    set free {}
    foreach segment $::segments($index) {
        lassign $segment row_x0 row_x1 site_width orient
        set cursor $row_x0
        foreach interval $taken {
            lassign $interval x0 x1
            if {$x1 <= $cursor || $x0 >= $row_x1} {
                continue
            }
            if {$x0 > $cursor} {
                lappend free [list $cursor $x0 $site_width $orient $row_x0]
            }
            set cursor [expr {max($cursor, $x1)}]
        }
        if {$cursor < $row_x1} {
            lappend free [list $cursor $row_x1 $site_width $orient $row_x0]
        }
    }
    return $free
}

# Sample of the standard-cell area on a grid of about 1 um, for siting the
# groups and for the reach figure.
set samples {}
set step $dbu
set sample_rows 4
for {set index 0} {$index < $row_count} {incr index $sample_rows} {
    if {![info exists segments($index)]} {
        continue
    }
    foreach segment $segments($index) {
        lassign $segment x0 x1
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            if {![in_blocked $x $row_y($index)]} {
                lappend samples [list $x $row_y($index)]
            }
        }
    }
}
set cell_area_um2 [expr {[llength $samples] * $sample_rows * $row_height / double($dbu)}]

proc farthest_sample {centres} {
    set farthest 0.0
    set where {}
    foreach sample $::samples {
        lassign $sample sx sy
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($sx - $cx, $sy - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set where $sample
        }
    }
    return [list $farthest {*}$where]
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# Staggered grid: every other row of groups is shifted by half the pitch.
# A grid point on a macro or its halo moves to the nearest sample of the
# standard-cell area within half a pitch, or is dropped.
lassign $spares(pitch) pitch_x pitch_y
set core [$block getCoreArea]
set centres {}
set line 0
set snap [expr {min($pitch_x, $pitch_y) * $dbu / 2.0}]
for {set y [expr {[$core yMin] + round($pitch_y * $dbu / 2)}]} {$y < [$core yMax]} {incr y [expr {round($pitch_y * $dbu)}]} {
    set shift [expr {($line % 2) ? round($pitch_x * $dbu / 2) : 0}]
    for {set x [expr {[$core xMin] + round($pitch_x * $dbu / 4) + $shift}]} {$x < [$core xMax]} {incr x [expr {round($pitch_x * $dbu)}]} {
        if {![in_blocked $x $y]} {
            lappend centres [list $x $y]
            continue
        }
        set nearest $snap
        set best {}
        foreach sample $samples {
            set distance [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $sample
            }
        }
        if {$best ne ""} {
            lappend centres $best
        }
    }
    incr line
}

# Narrow strips between macro columns can still lie beyond the reach: a group
# goes to the farthest sample until every sample is within it.
while {1} {
    lassign [farthest_sample $centres] distance sx sy
    if {$distance <= $spares(reach) * $dbu} {
        break
    }
    lappend centres [list $sx $sy]
}

# Nearest free site run of the given width, searching rows outward.
proc nearest_site {x y width radius} {
    set best {}
    set best_cost 1e18
    set centre [expr {int(floor(double($y - $::row_base) / $::row_height))}]
    set reach [expr {int(ceil($radius * $::dbu / $::row_height))}]
    for {set index [expr {max(0, $centre - $reach)}]} {$index <= min($::row_count - 1, $centre + $reach)} {incr index} {
        foreach interval [free_intervals $index] {
            lassign $interval x0 x1 site_width orient row_x0
            if {$x1 - $x0 < $width} {
                continue
            }
            set want [expr {max($x0, min($x - $width / 2, $x1 - $width))}]
            set left [expr {$row_x0 + int(ceil(double($want - $row_x0) / $site_width)) * $site_width}]
            if {$left + $width > $x1} {
                set left [expr {$row_x0 + int(floor(double($x1 - $width - $row_x0) / $site_width)) * $site_width}]
            }
            if {$left < $x0} {
                continue
            }
            set cost [expr {abs($left + $width / 2 - $x) + abs($::row_y($index) - $y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $left $::row_y($index) $orient]
            }
        }
    }
    return $best
}

# Anchored groups: one beside each cluster of the named registers (those of
# one module instance), for a change that the next stepping is known to need.
set anchored {}
if {[info exists spares(anchored)]} {
    foreach {pattern masters} $spares(anchored) {
        set clusters [dict create]
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string match $pattern $name]} {
                dict lappend clusters [string range $name 0 [expr {[string last / $name] - 1}]] $inst
            }
        }
        if {![dict size $clusters]} {
            error "no register matches the anchor $pattern"
        }
        foreach owner [lsort [dict keys $clusters]] {
            set sum_x 0
            set sum_y 0
            set insts [dict get $clusters $owner]
            foreach inst $insts {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            lappend anchored [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $masters]
        }
    }
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

set db [ord::get_db]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set count [dict create]
set placed_centres {}
set group 0
set sites {}
foreach centre $centres {
    lappend sites [list {*}$centre $spares(group)]
}
foreach site $anchored {
    lappend sites $site
}
foreach site $sites {
    lassign $site x y group_masters
    set name [format "spare_g%03d" $group]
    set tie_net [odb::dbNet_create $block ${name}_low]
    set members [concat [list $spares(tie)] $group_masters]
    set member 0
    set sum_x 0
    set sum_y 0
    foreach master_name $members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name not found"
        }
        set width [$master getWidth]
        # A crowded spot widens the search once.
        set site [nearest_site $x $y $width $spares(search)]
        if {$site eq ""} {
            set site [nearest_site $x $y $width [expr {2 * $spares(search)}]]
        }
        if {$site eq ""} {
            error "no free site for $master_name within [expr {2 * $spares(search)}] um of group $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
        }
        lassign $site index left bottom orient
        set inst_name [expr {$member == 0 ? "${name}_tie" : "${name}_$member"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus LOCKED
        lappend used($index) [list $left [expr {$left + $width}]]
        incr sum_x [expr {$left + $width / 2}]
        incr sum_y $bottom

        # Inputs on the group's tie net, outputs left open
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            switch -- [$mterm getSigType] {
                POWER  { $iterm connect $vdd }
                GROUND { $iterm connect $vss }
                default {
                    if {$member == 0 || [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        $inst setDoNotTouch 1
        dict incr count $master_name
        set x [expr {$left + $width + $width / 2}]
        set y $bottom
        incr member
    }
    lappend placed_centres [list [expr {$sum_x / $member}] [expr {$sum_y / $member}]]
    incr group
}

# ------------------------------------------------------------------------------
# Routing of the tie nets
# ------------------------------------------------------------------------------

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/spares_congestion.rpt
detailed_route \
    -bottom_routing_layer $route(detail_min_layer) \
    -top_routing_layer $route(max_layer) \
    -droute_end_iter $route(iterations) \
    -output_drc $out_dir/spares_drc.rpt \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set moved 0
dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $entry} {
        incr moved
    }
}
if {$moved} {
    error "$moved design cells moved or changed during spare insertion"
}

set rerouted {}
dict for {name length} $wires_before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [$wire getLength] != $length} {
        lappend rerouted $name
    }
}
set channel [open $out_dir/spares_rerouted.rpt w]
foreach name $rerouted {
    puts $channel [format "%-60s %s" $name [[$block findNet $name] getSigType]]
}
close $channel

set antennas [check_antennas -report_file $out_dir/spares_antenna.rpt]
set violations 0
if {[file exists $out_dir/spares_drc.rpt]} {
    set channel [open $out_dir/spares_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# Distance from each sampled point of the standard-cell area to its nearest group
set farthest [lindex [farthest_sample $placed_centres] 0]

set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_g* [$inst getName]] && ![string match TAPCELL* [$master getName]]} {
        incr logic
    }
}
set spare_cells [tcl::mathop::+ {*}[dict values $count]]

write_db $out_dir/9_spares.odb

set report [open $out_dir/spares.rpt w]
puts $report [format "%-36s %10d" "groups" $group]
puts $report [format "%-36s %10d" "spare cells, tie cells included" $spare_cells]
puts $report [format "%-36s %10d" "design logic cells" $logic]
puts $report [format "%-36s %10.2f %%" "spares over design logic cells" [expr {100.0 * $spare_cells / $logic}]]
puts $report [format "%-36s %10.0f um2" "standard-cell area" $cell_area_um2]
puts $report [format "%-36s %10.2f um" "farthest point from a group" [expr {$farthest / $dbu}]]
puts $report [format "%-36s %10d" "design cells moved" $moved]
puts $report [format "%-36s %10d" "anchored groups" [llength $anchored]]
puts $report [format "%-36s %10d" "design nets rerouted" [llength $rerouted]]
puts $report [format "%-36s %10d" "router violations" $violations]
puts $report [format "%-36s %10d" "antenna violations" $antennas]
dict for {master number} $count {
    puts $report [format "  %-34s %10d" $master $number]
}
close $report
