# ==============================================================================
# cts.tcl: clock tree, early register file taps and timing repair
# ==============================================================================

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/6_detail_place.odb
read_constraints
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Early and late arrival of the rising clock edge at a pin, in one corner.
proc clock_arrival {pin corner} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at x y (database units) from a net to a list of pins.
proc clock_buffer {master name x y input_net loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    [$buffer findITerm A] connect $input_net
    return $buffer
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port meets exactly one cell. Synthesis leaves a few inputs
# on several loads, and a chain may end on a flip-flop that also drives logic.
set data_ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]
set port_index 0
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    if {[$bterm getName] ni $data_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend port_cells [[lindex $iterms 0] getInst]
            continue
        }
        if {[$master isSequential]} {
            continue
        }
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cts(port_buffer) \
        -buffer_name "port_buffer_$port_index" -net_name "port_net_$port_index"
    puts "port [$bterm getName]: buffer port_buffer_$port_index"
    lappend port_cells [[lindex [[$bterm getNet] getITerms] 0] getInst]
    incr port_index
}

# Setup repair takes buffers out and rebuilds cones, which left ports on
# logic gates, so the port buffers are kept as they stand.
foreach inst $port_cells {
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The gates' x1 cell takes 40 to 50 ps at SS, a fifth of the partition's
# insertion budget. They are sized up before the tree is balanced around them.
set gate_master [$db findMaster $cts(gate_master)]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}

if {$level eq "kbr_part"} {

    # ------------------------------------------------------------------------------
    # Register file clock pins
    # ------------------------------------------------------------------------------

    # The files come off the tree before it is built, so that it balances the
    # flip-flops alone. They are hung on their own early taps afterwards.
    set file_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $floorplan(file_master)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk}} {
                dict lappend file_pins [$inst getName] $iterm
                set clock_net [$iterm getNet]
                $iterm disconnect
            }
        }
    }

    # ------------------------------------------------------------------------------
    # Tree
    # ------------------------------------------------------------------------------

    clock_tree_synthesis \
        -root_buf $cts(root_buffer) \
        -buf_list $cts(buffers) \
        -sink_clustering_size $cts(cluster_size) \
        -sink_clustering_max_diameter $cts(cluster_diameter)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # ------------------------------------------------------------------------------
    # Early taps of the register files
    # ------------------------------------------------------------------------------

    # The offset is taken against the mean arrival at each lane's own
    # flip-flops, as the mean of early and late arrival at SS.
    proc mid_arrival {pin corner} {
        return [mean [clock_arrival $pin $corner]]
    }
    set lane_targets {}
    for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
        set lane_pins {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] ne $floorplan(file_master) && \
                [string match "g_lane$lane.*" [get_full_name $cell]]} {
                lappend lane_pins $pin
            }
        }
        set lane_mean [mean [lmap pin $lane_pins {mid_arrival $pin SS}]]
        dict set lane_targets $lane [expr {$lane_mean - $cts(file_offset)}]
        puts [format "lane %d flip-flops: %.1f ps mean over %d" $lane $lane_mean [llength $lane_pins]]
    }

    # The files' branch leaves the clock port beside the tree's root, so that
    # it adds no load to the flip-flops' tree. Each file's two clock pins load
    # 50 fF, so every file gets a buffer of its own beside the pins, and each
    # lane's five file buffers hang on one lane buffer at their centre, fed by
    # a repeater halfway from the port. Delay buffers ahead of the lane buffer
    # then bring the lane's files to the target.
    set buffer_master [$db findMaster $cts(file_buffer)]
    set lane_files {}
    dict for {file_inst iterms} $file_pins {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [pin_centre $iterm] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        regexp {u_lane(\d+)} $file_inst -> lane
        set name "clkbuf_[string map {/ _ . _} [file dirname $file_inst]]"
        dict lappend lane_files $lane [list $name $x $y $iterms]
    }

    lassign [pin_centre [lindex [$clock_net getBTerms] 0]] port_x port_y
    set files_root [clock_buffer [$db findMaster $cts(root_buffer)] clkbuf_files_root $port_x $port_y $clock_net {}]
    set root_net [[$files_root findITerm Y] getNet]
    set lane_buffers {}
    dict for {lane files} $lane_files {
        set x [mean [lmap entry $files {lindex $entry 1}]]
        set y [mean [lmap entry $files {lindex $entry 2}]]
        set feed [clock_buffer $buffer_master "clkbuf_files_feed$lane" \
            [expr {round(($port_x + $x) / 2)}] [expr {round(($port_y + $y) / 2)}] $root_net {}]
        set lane_buffer [clock_buffer $buffer_master "clkbuf_files_lane$lane" \
            [expr {round($x)}] [expr {round($y)}] [[$feed findITerm Y] getNet] {}]
        foreach entry $files {
            lassign $entry name file_x file_y iterms
            clock_buffer $buffer_master $name $file_x $file_y [[$lane_buffer findITerm Y] getNet] $iterms
        }
        dict set lane_buffers $lane $lane_buffer
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    dict for {lane lane_buffer} $lane_buffers {
        set name [$lane_buffer getName]
        set file_clock_pins {}
        foreach entry [dict get $lane_files $lane] {
            foreach iterm [lindex $entry 3] {
                lappend file_clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set file_target [dict get $lane_targets $lane]
        for {set stage 0} {$stage <= $cts(max_delay_stages)} {incr stage} {
            set arrival [mean [lmap pin $file_clock_pins {mid_arrival $pin SS}]]
            puts [format "lane %d files: %.1f ps after %d delay stages, target %.1f ps" $lane $arrival $stage $file_target]
            if {$arrival >= $file_target - $cts(file_tolerance) || $stage == $cts(max_delay_stages)} {
                break
            }
            insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [get_pins $name/A] \
                -buffer_name "${name}_delay$stage" -net_name "clknet_files_lane${lane}_delay$stage"
            detailed_placement
            estimate_parasitics -placement
        }
    }

} else {

    # --------------------------------------------------------------------------
    # Sinks of the top
    # --------------------------------------------------------------------------

    # The partitions' clock pins and the divider come off the port's net, and
    # the rest of its loads go to the spine's tree. The test input of the
    # control clock mux follows the divider.
    set clock_port [$block findBTerm $cts(clock_port)]
    set clock_net  [$clock_port getNet]
    set divider ""
    foreach inst [$block getInsts] {
        if {[string match $cts(divider) [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            set divider $inst
        }
    }
    if {$divider eq ""} {
        error "no register matches $cts(divider)"
    }
    set divider_name [$divider getName]
    set partition_pins {}
    set divider_pin ""
    set test_pin ""
    set spine_sinks {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $floorplan(partition)} {
            lappend partition_pins $iterm
        } elseif {$inst eq $divider} {
            set divider_pin $iterm
        } elseif {[$inst getName] eq $cts(test_mux)} {
            set test_pin $iterm
        } else {
            lappend spine_sinks $iterm
        }
        $iterm disconnect
    }
    if {[llength $partition_pins] == 0 || $divider_pin eq "" || $test_pin eq ""} {
        error "clock $cts(clock_port) misses partitions, divider or test mux"
    }
    puts [format "clock %s: %d partition pins, %d spine sinks" $cts(clock_port) \
        [llength $partition_pins] [llength $spine_sinks]]

    # --------------------------------------------------------------------------
    # Trunk
    # --------------------------------------------------------------------------

    # The spine is the extent of the rows. The hub stands at the centre of the
    # partitions' clock pins, which the floorplan puts at the spine's centre.
    set spine_x0 1e12
    set spine_x1 0
    set spine_y1 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spine_x0 [expr {min($spine_x0, [$box xMin])}]
        set spine_x1 [expr {max($spine_x1, [$box xMax])}]
        set spine_y1 [expr {max($spine_y1, [$box yMax])}]
    }
    set hub_x [expr {round([mean [lmap iterm $partition_pins {lindex [pin_centre $iterm] 0}]])}]
    set hub_y [expr {round([mean [lmap iterm $partition_pins {lindex [pin_centre $iterm] 1}]])}]

    # The first trunk buffer stands at the spine's corner nearest the port,
    # and repeaters follow the spine's centre line up to the hub.
    lassign [pin_centre $clock_port] port_x port_y
    set corner_x [expr {min(max($port_x, $spine_x0), $spine_x1 - $dbu)}]
    set corner_y [expr {min(max($port_y, 0), $spine_y1 - $dbu)}]
    set trunk_length [expr {(abs($hub_x - $corner_x) + abs($hub_y - $corner_y)) / double($dbu)}]
    set segments [expr {max(1, int(ceil($trunk_length / $cts(trunk_span))))}]
    set trunk_master [$db findMaster $cts(trunk_buffer)]
    set trunk_buffers {}
    set input_net $clock_net
    for {set stage 0} {$stage <= $segments} {incr stage} {
        if {$stage == 0} {
            set x $corner_x
            set y $corner_y
            set name clkbuf_trunk_0
        } else {
            set x $hub_x
            set y [expr {round($corner_y + ($hub_y - $corner_y) * $stage / double($segments))}]
            set name [expr {$stage == $segments ? "clkbuf_hub" : "clkbuf_trunk_$stage"}]
        }
        set buffer [clock_buffer $trunk_master $name $x $y $input_net {}]
        lappend trunk_buffers $buffer
        set input_net [[$buffer findITerm Y] getNet]
    }
    set hub_net $input_net
    puts [format "trunk: %.1f um from the port's corner to the hub, %d buffers" $trunk_length [llength $trunk_buffers]]

    # --------------------------------------------------------------------------
    # Control clock cells
    # --------------------------------------------------------------------------

    # The divider must lead the core flip-flops by its clock-to-output, its
    # buffer, the mux and the control tree, more than the hub leaves. It
    # moves with its retiming register, its buffer and the test mux beside
    # the trunk buffer that is its tap.
    set tap_buffer [lindex $trunk_buffers $cts(divider_tap)]
    lassign [$tap_buffer getLocation] control_x control_y
    set control_cells {}
    foreach inst [$block getInsts] {
        foreach pattern [concat $cts(divider) $cts(control_cells)] {
            if {[string match $pattern [$inst getName]]} {
                lappend control_cells $inst
            }
        }
    }

    # Cells that synthesis put between the divider and its buffer go along.
    set path_cells {}
    set inst [$block findInst $cts(divider_buffer)]
    while {$inst ne $divider} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ($driver ne $divider && [$driver findITerm A] eq "NULL")} {
            error "no path of single-input cells from the divider to $cts(divider_buffer)"
        }
        set inst $driver
        if {$inst ne $divider} {
            lappend control_cells $inst
            lappend path_cells $inst
        }
    }

    # The divider and the cells after it drive short nets, whose routed load
    # is about twice what placement prices. With the kit's weakest drives
    # their delay grew by about 23 ps from this stage to the extracted
    # layout, where the core trees' delays fell. Sized up, they leave the
    # control tree's lag less open to that error.
    foreach inst [concat [list $divider] $path_cells] {
        set master [[$inst getMaster] getName]
        if {$inst eq $divider} {
            set strong $cts(divider_master)
        } elseif {![regsub {^([A-Z]+)x[0-9]+f?_} $master "\\1x$cts(path_drive)_" strong]} {
            error "no drive strength in the master $master of [$inst getName]"
        }
        set strong_master [$db findMaster $strong]
        if {$strong_master eq "NULL"} {
            error "no master $strong for [$inst getName]"
        }
        if {$strong ne $master} {
            if {![$inst swapMaster $strong_master]} {
                error "[$inst getName]: $master can't be swapped for $strong"
            }
            puts "[$inst getName]: $master sized to $strong"
        }
    }
    foreach inst $control_cells {
        $inst setLocation $control_x $control_y
        puts [format "%s moved to %.1f %.1f um" [$inst getName] \
            [expr {$control_x / double($dbu)}] [expr {$control_y / double($dbu)}]]
    }

    # The divider's other loads (its scan successor) are split off by a
    # buffer, so that they don't slow the control clock's source.
    foreach iterm [$divider getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set side_loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $control_cells} {
                lappend side_loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {[llength $side_loads]} {
            insert_buffer -buffer_cell $cts(port_buffer) -load_pins $side_loads \
                -location [list [expr {$control_x / double($dbu)}] [expr {$control_y / double($dbu)}]] \
                -buffer_name divider_side_buffer -net_name divider_side_net
        }
    }

    # Each partition pin gets a buffer at the spine's edge facing it, so that
    # the four branches from the hub are mirror images.
    set branch_master [$db findMaster $cts(branch_buffer)]
    set branch_buffers {}
    foreach iterm $partition_pins {
        lassign [pin_centre $iterm] pin_x pin_y
        set x [expr {$pin_x < $hub_x ? $spine_x0 + round($cts(edge_gap) * $dbu) \
            : $spine_x1 - round($cts(edge_gap) * $dbu) - [$branch_master getWidth]}]
        set name "clkbuf_[[$iterm getInst] getName]"
        lappend branch_buffers [clock_buffer $branch_master $name $x $pin_y $hub_net [list $iterm]]
    }

    # The spine's tree hangs on its own root at the hub. The divider and the
    # mux's test input get buffers of their own on the divider's tap.
    set spine_root [clock_buffer $trunk_master clkbuf_spine $hub_x $hub_y $hub_net $spine_sinks]
    set spine_net  [[$spine_root findITerm Y] getNet]
    set tap_net [[$tap_buffer findITerm Y] getNet]
    set divider_buffer [clock_buffer $branch_master clkbuf_divider $control_x $control_y $tap_net [list $divider_pin]]
    set test_buffer [clock_buffer $branch_master clkbuf_test_clock $control_x $control_y $tap_net [list $test_pin]]
    global_connect
    detailed_placement

    # --------------------------------------------------------------------------
    # Spine tree
    # --------------------------------------------------------------------------

    # Trees are built only on the nets named: first each clock gate's output
    # and the control clock after the mux, then the spine root's, so that the
    # spine root's tree is balanced over the time behind the gates.
    set tree_nets {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend tree_nets [$gated getName]
            }
        }
    }
    set control_net [[[$block findInst $cts(test_mux)] findITerm Y] getNet]
    lappend tree_nets [$control_net getName]
    puts "[llength $tree_nets] gated and control trees"

    foreach nets [list $tree_nets [list [$spine_net getName]]] {
        clock_tree_synthesis \
            -clk_nets $nets \
            -max_skew $cts(max_skew) \
            -buf_list $cts(buffers) \
            -sink_clustering_size $cts(cluster_size) \
            -sink_clustering_max_diameter $cts(cluster_diameter)
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # --------------------------------------------------------------------------
    # Spine against the partitions
    # --------------------------------------------------------------------------

    # The partitions' flip-flops arrive their own mean insertion after their
    # clock pins. Delay buffers between the hub and the spine root bring the
    # spine's flip-flops to the same mean.
    set channel [open $cts(partition_report)]
    set text [read $channel]
    close $channel
    foreach corner $timing_corners {
        foreach {key label} {mean "mean insertion" latest "latest, late" spread "late spread"} {
            if {![regexp "flip-flop $label \\($corner\\)\\s+(\[-\\d.\]+)" $text -> value]} {
                error "no flip-flop $label for $corner in $cts(partition_report)"
            }
            set partition_inner($key,$corner) $value
        }
    }
    # Insertion is the mean of the early and late arrival, as in the
    # partition's report.
    proc mid_arrival {pin corner} {
        return [mean [clock_arrival $pin $corner]]
    }
    proc partition_pin_arrival {corner {index 1}} {
        set arrivals {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $::floorplan(partition)} {
                set pin [get_pins [$inst getName]/clk]
                lappend arrivals [expr {$index eq "mid" ? [mid_arrival $pin $corner] : [lindex [clock_arrival $pin $corner] $index]}]
            }
        }
        return $arrivals
    }
    proc spine_flop_pins {clock} {
        set pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] ni $::cts(macro_masters) && [get_full_name $cell] ne $::divider_name} {
                lappend pins $pin
            }
        }
        return $pins
    }
    set core_pins [spine_flop_pins clk]
    set control_pins [spine_flop_pins clk_ctrl]

    set root_name [$spine_root getName]
    for {set stage 0} {$stage <= $cts(max_delay_stages)} {incr stage} {
        set target [expr {[mean [partition_pin_arrival SS mid]] + $partition_inner(mean,SS)}]
        set arrivals [lmap pin $core_pins {mid_arrival $pin SS}]
        set arrival [mean $arrivals]
        puts [format "spine flip-flops: %.1f ps (%.1f to %.1f) after %d delay stages, partition flip-flops %.1f ps" \
            $arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $stage $target]
        if {$arrival >= $target - $cts(spine_tolerance) || $stage == $cts(max_delay_stages)} {
            break
        }
        insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [get_pins $root_name/A] \
            -buffer_name "${root_name}_delay$stage" -net_name "clknet_spine_delay$stage"
        detailed_placement
        estimate_parasitics -placement
    }
    set core_mean $target

    # --------------------------------------------------------------------------
    # Early tap of the divider
    # --------------------------------------------------------------------------

    # The control flip-flops must arrive no later than the partitions' latest
    # flip-flop, less an allowance for the parasitics: placement prices the
    # core trees' long wires high against the extracted layout and the control
    # path's short nets low, so the control flip-flops land later against the
    # partitions once routed. Their lag behind the divider's clock pin is
    # read from the built tree, which fixes the divider's target.
    proc late_arrival {pin} {
        return [lindex [clock_arrival $pin SS] 1]
    }
    proc partition_latest {} {
        return [expr {[tcl::mathfunc::max {*}[partition_pin_arrival SS 1]] + $::partition_inner(latest,SS)}]
    }
    proc control_latest {} {
        return [tcl::mathfunc::max {*}[lmap pin $::control_pins {late_arrival $pin}]]
    }
    set divider_clock [get_pins [$divider getName]/[[$divider_pin getMTerm] getName]]
    set lag [expr {[control_latest] - [late_arrival $divider_clock]}]
    proc divider_target {} {
        return [expr {[partition_latest] - $::cts(control_allowance) - $::lag}]
    }
    puts [format "divider: control flip-flops lag %.1f ps, partitions' latest %.1f ps, target %.1f ps" \
        $lag [partition_latest] [divider_target]]

    # Delay stages can only add to the divider's arrival, so its tap is the
    # latest trunk net that leaves it no later than its target and the
    # tolerance: from the configured tap back along the trunk to the port's
    # own net. The divider's and the test clock's buffers stay beside the
    # control cells.
    set taps [lmap buffer [lrange $trunk_buffers 0 [expr {$cts(divider_tap) - 1}]] {[$buffer findITerm Y] getNet}]
    set taps [concat [list $clock_net] $taps]
    set tap_name [$tap_buffer getName]
    while {[late_arrival $divider_clock] > [divider_target] + $cts(tap_tolerance)} {
        if {![llength $taps]} {
            error [format "divider: %.1f ps on the port's own net, after its target of %.1f ps" \
                [late_arrival $divider_clock] [divider_target]]
        }
        set net [lindex $taps end]
        set taps [lrange $taps 0 end-1]
        foreach buffer [list $divider_buffer $test_buffer] {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $net
        }
        estimate_parasitics -placement
        puts [format "divider: tapped from %s, %.1f ps, target %.1f ps" [$net getName] \
            [late_arrival $divider_clock] [divider_target]]
        set tap_name [$net getName]
    }

    # Delay stages ahead of a buffer, each about as long as the one before,
    # while the pin stays short of its target and one more stage would not
    # pass it by more than the tolerance.
    proc delay_to {buffer pin target label} {
        set name [$buffer getName]
        set step 0.0
        for {set stage 0} {$stage <= $::cts(max_delay_stages)} {incr stage} {
            set arrival [late_arrival $pin]
            puts [format "%s: %.1f ps after %d delay stages, target %.1f ps" $label $arrival $stage $target]
            if {$arrival >= $target - $::cts(tap_tolerance) || $arrival + $step > $target + $::cts(tap_tolerance) || \
                $stage == $::cts(max_delay_stages)} {
                return $arrival
            }
            insert_buffer -buffer_cell $::cts(delay_buffer) -load_pins [get_pins $name/A] \
                -buffer_name "${name}_delay$stage" -net_name "clknet_${name}_delay$stage"
            detailed_placement
            estimate_parasitics -placement
            set step [expr {[late_arrival $pin] - $arrival}]
        }
    }
    delay_to $divider_buffer $divider_clock [divider_target] divider

    # In mode shift the mux passes the port's clock, which must reach it when
    # the divided clock does in mode func, so that the control tree keeps its
    # place in both modes.
    set divided_arrival ""
    foreach iterm [[$block findInst $cts(test_mux)] getITerms] {
        if {[$iterm getNet] eq [[[$block findInst $cts(divider_buffer)] findITerm Y] getNet]} {
            set divided_arrival [late_arrival [get_pins $cts(test_mux)/[[$iterm getMTerm] getName]]]
        }
    }
    delay_to $test_buffer [get_pins $cts(test_mux)/[[$test_pin getMTerm] getName]] $divided_arrival "test clock"
    puts [format "control flip-flops: latest %.1f ps, %.1f ps after the partitions' latest, divider tapped from %s" \
        [control_latest] [expr {[control_latest] - [partition_latest]}] $tap_name]

    # The tree is balanced across both levels by hand, so timing repair must
    # leave its cells and nets as they stand.
    set kept_cells {}
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && [$net getName] ni $tree_nets} {
            continue
        }
        lappend kept_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend kept_cells [[$iterm getInst] getName]
            }
        }
    }
    set_dont_touch [get_nets $kept_nets]
    set_dont_touch [get_cells $kept_cells]
    puts "tree kept: [llength $kept_cells] cells, [llength $kept_nets] nets"
}

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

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
estimate_parasitics -placement
if {[catch {check_placement -verbose} message]} {
    error "check_placement: $message"
}

write_db $out_dir/7_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc arrival_spread {pins corner} {
    set early {}
    set late  {}
    foreach pin $pins {
        lassign [clock_arrival $pin $corner] pin_early pin_late
        lappend early $pin_early
        lappend late $pin_late
    }
    return [list [expr {([mean $early] + [mean $late]) / 2}] [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

if {$level eq "kbr_part"} {

    set flop_pins {}
    set file_clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $floorplan(file_master)} {
            lappend file_clock_pins $pin
        } else {
            lappend flop_pins $pin
        }
    }

    set report [open $out_dir/cts.rpt w]
    puts $report [format "%-36s %8d" "clock gates sized up" $gates]
    puts $report [format "%-36s %8d" "register file clock pins" [llength $file_clock_pins]]
    foreach corner $timing_corners {
        lassign [arrival_spread $flop_pins $corner] mean earliest latest late_spread
        lassign [arrival_spread $file_clock_pins $corner] file_mean file_earliest file_latest
        puts $report [format "%-36s %8.1f ps" "flip-flop mean insertion ($corner)" $mean]
        puts $report [format "%-36s %8.1f ps" "flip-flop earliest, early ($corner)" $earliest]
        puts $report [format "%-36s %8.1f ps" "flip-flop latest, late ($corner)" $latest]
        puts $report [format "%-36s %8.1f ps" "flip-flop late spread ($corner)" $late_spread]
        puts $report [format "%-36s %8.1f ps" "register file mean insertion ($corner)" $file_mean]
        puts $report [format "%-36s %8.1f ps" "register file offset ($corner)" [expr {$mean - $file_mean}]]
        for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
            set lane_flops {}
            set lane_files {}
            foreach pin $flop_pins {
                if {[string match "g_lane$lane.*" [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend lane_flops $pin
                }
            }
            foreach pin $file_clock_pins {
                if {[string match "g_lane$lane.*" [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend lane_files $pin
                }
            }
            set offset [expr {[lindex [arrival_spread $lane_flops $corner] 0] - [lindex [arrival_spread $lane_files $corner] 0]}]
            puts $report [format "%-36s %8.1f ps" "register file offset, lane $lane ($corner)" $offset]
        }
    }

} else {

    # Partition flip-flops are estimated from their clock pins and the
    # partition's own clock report, and the divider is left out of the skew,
    # because its lead is on purpose.
    set report [open $out_dir/cts.rpt w]
    puts $report [format "%-44s %8d" "clock gates sized up" $gates]
    foreach buffer [concat $trunk_buffers [list $spine_root]] {
        set arrival [lindex [clock_arrival [get_pins [$buffer getName]/Y] SS] 1]
        puts $report [format "%-44s %8.1f ps" "[$buffer getName] output (SS)" $arrival]
    }
    set core_pins [spine_flop_pins clk]
    set control_pins [spine_flop_pins clk_ctrl]
    puts $report [format "%-44s %8d" "spine clk flip-flops" [llength $core_pins]]
    puts $report [format "%-44s %8d" "spine clk_ctrl flip-flops" [llength $control_pins]]
    foreach corner $timing_corners {
        set pin_arrivals [partition_pin_arrival $corner mid]
        set pin_late [partition_pin_arrival $corner 1]
        set pin_mean [mean $pin_arrivals]
        set core_mid [mean [lmap pin $core_pins {mid_arrival $pin $corner}]]
        set control_mid [mean [lmap pin $control_pins {mid_arrival $pin $corner}]]
        set core_late [lmap pin $core_pins {lindex [clock_arrival $pin $corner] 1}]
        set control_late [lmap pin $control_pins {lindex [clock_arrival $pin $corner] 1}]
        set inner_latest [expr {[tcl::mathfunc::max {*}$pin_late] + $partition_inner(latest,$corner)}]
        set inner_earliest [expr {[tcl::mathfunc::min {*}$pin_late] + $partition_inner(latest,$corner) - \
            $partition_inner(spread,$corner)}]
        set clk_latest [tcl::mathfunc::max {*}$core_late $inner_latest]
        set latest [tcl::mathfunc::max $clk_latest {*}$control_late]
        set earliest [tcl::mathfunc::min {*}$core_late {*}$control_late $inner_earliest]
        puts $report [format "%-44s %8.1f ps" "partition clock pins, mean ($corner)" $pin_mean]
        puts $report [format "%-44s %8.1f ps" "partition clock pins, spread ($corner)" \
            [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]]
        puts $report [format "%-44s %8.1f ps" "partition flip-flops, mean ($corner)" \
            [expr {$pin_mean + $partition_inner(mean,$corner)}]]
        puts $report [format "%-44s %8.1f ps" "spine flip-flops, mean ($corner)" $core_mid]
        puts $report [format "%-44s %8.1f ps" "spine flip-flops, late spread ($corner)" \
            [expr {[tcl::mathfunc::max {*}$core_late] - [tcl::mathfunc::min {*}$core_late]}]]
        puts $report [format "%-44s %8.1f ps" "control flip-flops, mean ($corner)" $control_mid]
        puts $report [format "%-44s %8.1f ps" "control flip-flops, latest late ($corner)" \
            [tcl::mathfunc::max {*}$control_late]]
        puts $report [format "%-44s %8.1f ps" "control flip-flops after partitions' latest ($corner)" \
            [expr {[tcl::mathfunc::max {*}$control_late] - $inner_latest}]]
        puts $report [format "%-44s %8.1f ps" "divider clock pin, mean ($corner)" [mid_arrival $divider_clock $corner]]
        puts $report [format "%-44s %8.1f ps" "clk insertion, latest late ($corner)" $clk_latest]
        puts $report [format "%-44s %8.1f ps" "late spread over both levels ($corner)" [expr {$latest - $earliest}]]
    }
}

set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts $report [format "%-36s %8d" "standard cells" $cells]
puts $report [format "%-36s %8.1f %%" "SLVT share" [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $report [format "%-36s %8.1f ps" "worst setup slack" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-36s %8.1f ps" "total negative slack" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-36s %8.1f ps" "worst hold slack" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report

foreach corner $timing_corners {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner
    report_checks -corner $corner -path_delay min -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/cts_paths.rpt
report_design_area
