# ==============================================================================
# metal_route.tcl: changed nets of a metal-only revision, routed alone
# ==============================================================================

# Step route reads the applied database and routes the changed nets. Step
# finish reads back the DEF that the splice made of its wires.
set step $::env(METAL_STEP)
if {$step eq "finish"} {
    set timing_corners {SS FF}
}
source [file join [file dirname [info script]] .. flow setup.tcl]

# Changed nets, one name a line
set changed_names {}
set channel [open $::env(METAL_NETS)]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
        lappend changed_names $name
    }
}
close $channel
if {![llength $changed_names]} {
    error "$::env(METAL_NETS) lists no net"
}

# The router moves the wires of nets that it does not route, clock wires
# included and whatever their wire type. Every net outside the given set
# therefore becomes special here, with its shapes copied as special wires,
# which the routers keep as fixed metal. A special net loses the spacing of
# its non-default rule, so the wires of such a net, the clock tree's, are
# widened by the rule's extra spacing. These shapes serve only this session.
#
# The register files' clock offset has about 3 ps left at SS, and a changed
# net that runs beside a clock wire adds its coupling to that wire. Every
# clock wire from the keep-out layer up is therefore widened by at least the
# layer's own spacing, as the tree's double-spacing rule does for its roots,
# so that no changed net takes the track next to it. Below that layer the
# clock wires are pin stubs among the cells, whose pins must stay open.
set clock_keepout_min_layer M3

proc hold_nets {block routed} {
    set tech [[$block getDb] getTech]
    set keepout_level [[$tech findLayer $::clock_keepout_min_layer] getRoutingLevel]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set rule [$net getNonDefaultRule]
            set clock [expr {[$net getSigType] eq "CLOCK"}]
            set special_wire [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special_wire $via $x $y NONE
                } else {
                    set layer [$shape getTechLayer]
                    set margin 0
                    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                        set margin [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
                    }
                    if {$clock && [$layer getRoutingLevel] >= $keepout_level} {
                        set margin [expr {max($margin, [$layer getSpacing])}]
                    }
                    set box [$shape getBox]
                    odb::dbSBox_create $special_wire $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
                }
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    return $held
}

# Violations in a router report, or only those that touch one of the nets
# given, since the widened clock wires meet their held neighbours.
proc violation_count {report_file {nets {}}} {
    if {![file exists $report_file]} {
        error "the router wrote no $report_file"
    }
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    if {![dict size $nets]} {
        return [regexp -all -line {^\s*violation type:} $text]
    }
    set count 0
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $nets $name]} {
                incr count
                break
            }
        }
    }
    return $count
}

if {$step eq "route"} {

    # --------------------------------------------------------------------------
    # Applied database
    # --------------------------------------------------------------------------

    read_db $::env(METAL_APPLY)
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]

    # Full DEF of the applied database, into which the new wires are spliced.
    # A DEF carries no dont_touch, so the flags are listed for step finish.
    write_def $out_dir/1_apply.def
    set channel [open $out_dir/dont_touch.txt w]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $channel [$inst getName]
        }
    }
    close $channel

    set routed {}
    foreach name $changed_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "changed net $name is not in $::env(METAL_APPLY)"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            error "changed net $name is a supply or special net"
        }
        dict set routed $name $net
    }
    set instances [llength [$block getInsts]]

    # --------------------------------------------------------------------------
    # Held nets
    # --------------------------------------------------------------------------

    set held [hold_nets $block $routed]
    dict for {name net} $routed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "held %d nets as special wiring, routing %d" $held [dict size $routed]]

    # --------------------------------------------------------------------------
    # Routing passes
    # --------------------------------------------------------------------------

    # Antenna violations are repaired by layer changes alone, since no diode
    # may be added: a net that fails is routed again with its lowest layer
    # one higher, while the nets that passed are held as well.
    foreach {layer adjustment} $route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set top_level   [[$tech findLayer $route(max_layer)] getRoutingLevel]
    set clock_level [[$tech findLayer $route(clock_min_layer)] getRoutingLevel]
    set level       [[$tech findLayer $route(detail_min_layer)] getRoutingLevel]
    set passes [open $out_dir/route_passes.rpt w]
    puts $passes "Routing passes, with the router's violations on the nets of each pass"
    puts $passes [format "%-5s %-7s %6s %11s %9s  %s" pass lowest nets violations antennas "nets failing antenna rules"]

    for {set pass 1} {1} {incr pass} {
        set bottom [[$tech findRoutingLayer $level] getName]
        set clock_bottom [[$tech findRoutingLayer [expr {max($level, $clock_level)}]] getName]
        set_routing_layers -signal $bottom-$route(max_layer) -clock $clock_bottom-$route(max_layer)

        global_route -congestion_report_file $out_dir/congestion_$pass.rpt -verbose
        detailed_route \
            -bottom_routing_layer $bottom \
            -top_routing_layer $route(max_layer) \
            -droute_end_iter $route(iterations) \
            -output_drc $out_dir/route_drc_$pass.rpt \
            -verbose 1
        if {[llength [$block getInsts]] != $instances} {
            error "pass $pass: the router changed the instance count from $instances to [llength [$block getInsts]]"
        }
        write_def $out_dir/2_route_$pass.def

        set failing {}
        dict for {name net} $routed {
            if {[check_antennas -net $name] > 0} {
                dict set failing $name $net
            }
        }
        puts $passes [format "%-5d %-7s %6d %11d %9d  %s" $pass $bottom [dict size $routed] \
            [violation_count $out_dir/route_drc_$pass.rpt $routed] [dict size $failing] [dict keys $failing]]
        flush $passes
        if {![dict size $failing]} {
            break
        }

        # One layer across each direction is the least that a route needs.
        incr level
        if {$level >= $top_level} {
            close $passes
            error "antenna violations remain on [dict keys $failing] with $bottom as the lowest layer"
        }
        hold_nets $block $failing
        dict for {name net} $failing {
            odb::dbWire_destroy [$net getWire]
        }
        set routed $failing
    }
    close $passes

} elseif {$step eq "finish"} {

    # --------------------------------------------------------------------------
    # Spliced revision
    # --------------------------------------------------------------------------

    read_def $out_dir/final.def
    set block [ord::get_db_block]

    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
    drt::check_drc -output_file $out_dir/final_drc.rpt
    set violations [violation_count $out_dir/final_drc.rpt]

    # --------------------------------------------------------------------------
    # Outputs
    # --------------------------------------------------------------------------

    set channel [open $out_dir/dont_touch.txt]
    foreach name [split [read $channel] "\n"] {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "dont_touch instance $name is not in final.def"
        }
        $inst setDoNotTouch 1
    }
    close $channel

    set filler_masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $finish(fillers) {
            if {[string match $pattern $master]} {
                dict set filler_masters $master 1
            }
        }
    }
    write_db      $out_dir/10_finish.odb
    write_verilog -remove_cells [dict keys $filler_masters] $out_dir/final.v

    # --------------------------------------------------------------------------
    # Routed timing
    # --------------------------------------------------------------------------

    set ::clock_tree_built 1
    read_constraints
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

    # A metal-only revision cannot repair a miss, so it is reported here and
    # judged by sign-off.
    set report [open $out_dir/route.rpt w]
    puts $report [format "%-28s %8d" "changed nets" [llength $changed_names]]
    puts $report [format "%-28s %8d" "router violations" $violations]
    puts $report [format "%-28s %8d" "antenna violations" $antennas]
    foreach corner $timing_corners {
        foreach {check path_delay} {setup max hold min} {
            set paths [find_timing_paths -corner $corner -path_delay $path_delay -group_path_count 1 -sort_by_slack]
            set slack [get_property [lindex $paths 0] slack]
            puts $report [format "%-28s %8.1f ps" "worst $check slack ($corner)" $slack]
            if {$slack < 0} {
                puts [format "WARNING: %s slack %.1f ps at %s on the revision" $check $slack $corner]
            }
        }
    }
    puts $report [format "%-28s %8.1f ps" "total negative slack" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    close $report

    foreach corner $timing_corners {
        report_checks -corner $corner -path_delay min -group_path_count 3 -format end
        report_checks -corner $corner -path_delay max -group_path_count 3 -format end
    }

    if {$violations || $antennas} {
        error "$violations router violations and $antennas antenna violations on the revision"
    }

} else {
    error "METAL_STEP is $step, not route or finish"
}
