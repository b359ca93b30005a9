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

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port meets exactly one cell. Synthesis leaves a few inputs
# on several loads, and a chain may end on a flip-flop that also drives logic.
set data_ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]
set port_index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    set iterms [$net getITerms]
    set buffered [expr {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1}]
    if {$buffered || [$bterm getName] ni $data_ports} {
        continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cts(port_buffer) \
        -buffer_name "port_buffer_$port_index" -net_name "port_net_$port_index"
    puts "port [$bterm getName]: buffer port_buffer_$port_index"
    incr port_index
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

# Mean late arrival at SS over the flip-flops, the reference of the offset.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $floorplan(file_master)} {
        lappend flop_pins $pin
    }
}
set flop_mean [mean [lmap pin $flop_pins {lindex [clock_arrival $pin SS] 1}]]
set file_target [expr {$flop_mean - $cts(file_offset)}]

# Taps are outputs of the buffers of the ungated trunk, found by walking the
# tree down from the clock port through buffers only.
set taps {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lappend taps [list $inst [lindex [clock_arrival [get_pins [$inst getName]/Y] SS] 1]]
        lappend pending [[$inst findITerm Y] getNet]
    }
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

# Each file's two clock pins load 50 fF, so every file gets a buffer of its
# own beside the pins, and each lane's five file buffers hang on one lane
# buffer. That stands at the nearest trunk buffer that arrives early enough
# for the stages below, so that the trunk gains one short load. Delay buffers
# ahead of the lane buffer then bring the lane's files to the target.
set buffer_master [$db findMaster $cts(file_buffer)]
set lane_files {}
dict for {file_inst iterms} $file_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    regexp {u_lane(\d+)} $file_inst -> lane
    set name "clkbuf_[string map {/ _ . _} [file dirname $file_inst]]"
    dict lappend lane_files $lane [list $name $x $y $iterms]
}

set lane_buffers {}
dict for {lane files} $lane_files {
    set x [mean [lmap entry $files {lindex $entry 1}]]
    set y [mean [lmap entry $files {lindex $entry 2}]]
    set best ""
    set best_distance 1e9
    foreach tap $taps {
        lassign $tap inst arrival
        lassign [$inst getLocation] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$arrival + $cts(file_stages) <= $file_target && $distance < $best_distance} {
            set best $inst
            set best_distance $distance
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "no trunk buffer arrives early enough for the files of lane $lane"
    }
    puts [format "lane %d files: tap %s at %.1f ps, %.1f um away" $lane [$best getName] $best_arrival $best_distance]

    lassign [$best getLocation] tap_x tap_y
    set lane_buffer [clock_buffer $buffer_master "clkbuf_files_lane$lane" $tap_x $tap_y \
        [[$best findITerm Y] getNet] {}]
    set lane_net [[$lane_buffer findITerm Y] getNet]
    foreach entry $files {
        lassign $entry name file_x file_y iterms
        clock_buffer $buffer_master $name $file_x $file_y $lane_net $iterms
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
    for {set stage 0} {$stage <= $cts(max_delay_stages)} {incr stage} {
        set arrival [mean [lmap pin $file_clock_pins {lindex [clock_arrival $pin SS] 1}]]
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

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -hold \
    -setup_margin $repair(setup_margin) \
    -hold_margin $repair(hold_margin) \
    -max_buffer_percent $repair(max_buffers)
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
