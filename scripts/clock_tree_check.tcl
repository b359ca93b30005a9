# ==============================================================================
# clock_tree_check.tcl: insertion delay and skew across both levels
# ==============================================================================

set report_file   $::env(CLOCK_REPORT)
set core_limit    [expr {[info exists ::env(CLOCK_CORE_LIMIT)] ? $::env(CLOCK_CORE_LIMIT) : 595.0}]
set control_limit [expr {[info exists ::env(CLOCK_CONTROL_LIMIT)] ? $::env(CLOCK_CONTROL_LIMIT) : 714.0}]
set skew_limit    [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 100.0}]
# The partition's share of the insertion: from its clock pin to its latest
# flip-flop (section Insertion and skew of the block specification).
set part_limit    [expr {[info exists ::env(CLOCK_PARTITION_LIMIT)] ? $::env(CLOCK_PARTITION_LIMIT) : 280.0}]
# The spine's latest flip-flop, of either clock, after the partitions' latest
# (same section): a target at SS, held as the partition's share is.
set spine_limit   [expr {[info exists ::env(CLOCK_SPINE_LIMIT)] ? $::env(CLOCK_SPINE_LIMIT) : 30.0}]
set sdc_dir       [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : [file join [file dirname [info script]] .. sdc]}]
set sdc_file      [file normalize [file join $sdc_dir kbr_top.func.sdc]]

# The limits above are the slow corner's. CLOCK_CORNER = FF gives the fast
# corner's figures, the register files' offset among them.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set ::env(FLAT_CORNER) $corner
source [file join [file dirname [info script]] flat_design.tcl]

set ::clock_tree_built 1
lassign [logged [list read_sdc $sdc_file]] result sdc_log
if {[regexp {Warning|Error} $sdc_log]} {
    error "$sdc_file does not apply cleanly to the flat design"
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$file_master]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$file_master]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Late arrival of the clock's rising edge at a sink, derates included.
proc late_arrival {pin clock} {
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that make a generated clock (the divider) lead on purpose and are
# no flip-flops of the tree. The register files and SRAMs are macros.
set generators {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        foreach start [get_fanin -to $source -flat -startpoints_only] {
            lappend generators [get_full_name [get_cells -of_objects $start]]
        }
    }
}

set sram_masters [list $floorplan(staging_master) $floorplan(flush_master)]
set arrivals {}
foreach clock {clk clk_ctrl} {
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    if {![llength $sinks]} {
        error "no sink of $clock"
    }
    foreach pin $sinks {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq $file_master} {
            set kind file
        } elseif {$master in $sram_masters} {
            set kind sram
        } elseif {[get_full_name $cell] in $generators} {
            set kind generator
        } else {
            set kind flop
        }
        lappend arrivals [list [get_full_name $pin] $clock $kind [late_arrival $pin $clock]]
    }
}

proc select {clocks kinds} {
    return [lsort -real -decreasing -index 3 [lmap entry $::arrivals {
        if {[lindex $entry 1] ni $clocks || [lindex $entry 2] ni $kinds} continue
        set entry
    }]]
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set core_sinks    [select clk {flop file sram generator}]
set control_sinks [select clk_ctrl {flop file sram generator}]
set flops         [select {clk clk_ctrl} flop]
set core_worst    [lindex $core_sinks 0 3]
set control_worst [lindex $control_sinks 0 3]
set flop_latest   [lindex $flops 0 3]
set flop_earliest [lindex $flops end 3]
set skew          [expr {$flop_latest - $flop_earliest}]

# Each partition's clock pin is a hierarchical pin, so its arrival is read at
# the cells that the pin's net reaches inside the partition, the latest of
# them. The partition's share is its latest flip-flop after that arrival.
set pin_arrivals {}
foreach instance $partitions {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads [late_arrival $pin clk]
        }
    }
    if {![llength $loads]} {
        error "no cell on the clock pin of $instance"
    }
    set values [lmap entry $flops {
        if {![string match "$instance/*" [lindex $entry 0]]} continue
        lindex $entry 3
    }]
    if {![llength $values]} {
        error "no flip-flop in $instance"
    }
    set pin_arrival [tcl::mathfunc::max {*}$loads]
    dict set pin_arrivals $instance [list $pin_arrival [llength $loads] \
        [expr {[mean $values] - $pin_arrival}] [expr {[tcl::mathfunc::max {*}$values] - $pin_arrival}]]
}
set part_worst [tcl::mathfunc::max {*}[lmap {instance entry} $pin_arrivals {lindex $entry 3}]]

# The spine's flip-flops are those of neither partition.
set part_flops  {}
set spine_flops {}
foreach entry $flops {
    if {[regexp {^([^/]+)/} [lindex $entry 0] -> instance] && $instance in $partitions} {
        lappend part_flops [lindex $entry 3]
    } else {
        lappend spine_flops [lindex $entry 3]
    }
}
if {![llength $part_flops] || ![llength $spine_flops]} {
    error "no flip-flop of the partitions or of the spine"
}
set part_latest  [tcl::mathfunc::max {*}$part_flops]
set spine_latest [tcl::mathfunc::max {*}$spine_flops]
set spine_later  [expr {$spine_latest - $part_latest}]

set failures {}
if {$part_worst > $part_limit} {
    lappend failures [format "partition insertion %.1f ps over %.1f ps" $part_worst $part_limit]
}
if {$corner eq "SS" && $spine_later > $spine_limit} {
    lappend failures [format "spine flip-flops %.1f ps after the partitions' latest, over %.1f ps" $spine_later $spine_limit]
}
if {$core_worst > $core_limit} {
    lappend failures [format "clk insertion %.1f ps over %.1f ps" $core_worst $core_limit]
}
if {$control_worst > $control_limit} {
    lappend failures [format "clk_ctrl insertion %.1f ps over %.1f ps" $control_worst $control_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "flip-flop skew %.1f ps over %.1f ps" $skew $skew_limit]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_file.new w]
puts $report "Clock tree of kbr_top and its partitions, flat, mode func, corner $corner"
puts $report "Late arrivals of the rising edge from the clk port, with propagated clocks, extracted"
puts $report "parasitics and derates. Skew is the spread of those arrivals over the flip-flops."
puts $report ""
puts $report [format "%-44s %8d" "clk sinks" [llength $core_sinks]]
puts $report [format "%-44s %8d" "clk_ctrl sinks" [llength $control_sinks]]
puts $report [format "%-44s %8d" "flip-flops in the skew" [llength $flops]]
puts $report [format "%-44s %8.1f ps   limit %6.1f ps" "clk insertion, worst sink" $core_worst $core_limit]
puts $report [format "%-44s %8.1f ps   limit %6.1f ps" "clk_ctrl insertion, worst sink" $control_worst $control_limit]
puts $report [format "%-44s %8.1f ps   limit %6.1f ps" "flip-flop skew, both levels" $skew $skew_limit]
puts $report [format "%-44s %8.1f ps   target %5.1f ps" "partition insertion, clock pin to latest" $part_worst $part_limit]
puts $report [format "%-44s %8.1f ps   target %5.1f ps" "spine flip-flops after the partitions' latest" $spine_later $spine_limit]
puts $report [format "%-44s %8.1f ps" "flip-flop latest" $flop_latest]
puts $report [format "%-44s %8.1f ps" "flip-flop earliest" $flop_earliest]
puts $report ""

# Spread of each instance and of the spine
puts $report [format "%-20s %8s %10s %10s %10s" "flip-flops" "count" "earliest" "mean" "latest"]
foreach group [concat $partitions spine] {
    set values {}
    foreach entry $flops {
        set inside [string match "$group/*" [lindex $entry 0]]
        if {($group eq "spine" && ![regexp {^u_part\d+/} [lindex $entry 0]]) || ($group ne "spine" && $inside)} {
            lappend values [lindex $entry 3]
        }
    }
    if {[llength $values]} {
        puts $report [format "%-20s %8d %10.1f %10.1f %10.1f" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    }
}
puts $report ""

# The trunk to each partition's clock pin and the partition's own share
puts $report [format "%-20s %8s %10s %10s %10s" "clock pin" "cells" "arrival" "mean after" "latest after"]
dict for {instance entry} $pin_arrivals {
    lassign $entry pin_arrival count mean_after latest_after
    puts $report [format "%-20s %8d %10.1f %10.1f %10.1f" $instance/clk $count $pin_arrival $mean_after $latest_after]
}
puts $report ""

# The offset that the paths into a lane's files leave room for: at SS the
# write paths' setup slack raises the offset's upper bound, at FF the hold
# slack lowers its lower bound. The hold path's launch, the clock-to-output
# and route of its register, and its need, the files' hold time and
# uncertainty after their clock, are given apart.
proc file_window {instance lane offset clock_pins} {
    set cells [get_cells -of_objects [get_pins $clock_pins]]
    set pins [lsearch -all -inline -not -regexp [lmap pin [get_pins -of_objects $cells -filter "direction == input"] {
        get_full_name $pin}] {clk$}]
    if {![llength $pins]} {
        error "no register file input in $instance lane $lane"
    }
    if {$::corner eq "SS"} {
        set path [lindex [find_timing_paths -to [get_pins $pins] -path_delay max -group_path_count 1] 0]
        set slack [get_property $path slack]
        return [format "  %-8s lane %d  offset %6.1f ps  write setup slack %6.1f ps  upper bound %6.1f ps" \
            $instance $lane $offset $slack [expr {$offset + $slack}]]
    }
    set path [lindex [find_timing_paths -to [get_pins $pins] -path_delay min -group_path_count 1] 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set launch [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    set need [expr {$arrival - $slack - [late_arrival [get_property $path endpoint_clock_pin] clk]}]
    return [format "  %-8s lane %d  offset %6.1f ps  hold slack %6.1f ps  launch %5.1f ps  need %5.1f ps  lower bound %6.1f ps" \
        $instance $lane $offset $slack $launch $need [expr {$offset - $slack}]]
}

# The register files' clock pins count under the clk limit above. They are
# taken early on purpose and held to their own offset budget, so they are
# left out of the flip-flop skew, as is the divider.
set files [select clk file]
puts $report "Register file clock pins are held to their own early-offset budget against"
puts $report "the mean arrival at their lane's flip-flops, and are excluded from the"
puts $report "flip-flop skew. Their insertion counts under the clk limit."
puts $report [format "%-44s %8d" "register file clock pins" [llength $files]]
if {[llength $files]} {
    puts $report [format "%-44s %8.1f ps" "register file insertion, latest" [lindex $files 0 3]]
    puts $report [format "%-44s %8.1f ps" "register file insertion, earliest" [lindex $files end 3]]
    set offsets {}
    set window {}
    foreach instance $partitions {
        foreach lane [lsort -unique [lmap entry $files {
            if {![regexp "^$instance/.*u_lane(\\d+)/" [lindex $entry 0] -> lane]} continue
            set lane
        }]] {
            set pattern "$instance/*u_lane$lane/*"
            set lane_files {}
            set lane_flops {}
            set lane_file_pins {}
            foreach entry [concat $files $flops] {
                if {[string match $pattern [lindex $entry 0]]} {
                    if {[lindex $entry 2] eq "file"} {
                        lappend lane_files [lindex $entry 3]
                        lappend lane_file_pins [lindex $entry 0]
                    } else {
                        lappend lane_flops [lindex $entry 3]
                    }
                }
            }
            if {[llength $lane_flops]} {
                set offset [expr {[mean $lane_flops] - [mean $lane_files]}]
                lappend offsets $offset
                if {[info exists ::env(CLOCK_WINDOW)]} {
                    lappend window [file_window $instance $lane $offset $lane_file_pins]
                }
            }
        }
    }
    if {[llength $offsets]} {
        puts $report [format "%-44s %8.1f to %.1f ps" "register file offset over the lanes" \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

if {[info exists ::env(CLOCK_WINDOW)] && [info exists window]} {
    puts $report "Room for the offset by lane, from the paths into the files"
    foreach line $window {
        puts $report $line
    }
    puts $report ""
}

# A window for the offset is judged only where one is given.
foreach {bound compare} {CLOCK_OFFSET_MIN < CLOCK_OFFSET_MAX >} {
    if {![info exists ::env($bound)]} continue
    if {![info exists offsets] || [llength $offsets] == 0} {
        lappend failures "no register file offset measured against $bound"
        continue
    }
    set limit $::env($bound)
    set extreme [expr {$compare eq "<" ? [tcl::mathfunc::min {*}$offsets] : [tcl::mathfunc::max {*}$offsets]}]
    puts $report [format "%-44s %8.1f ps" "register file offset [expr {$compare eq {<} ? {at least} : {at most}}]" $limit]
    if {[expr "$extreme $compare $limit"]} {
        lappend failures [format "register file offset %.1f ps %s the bound of %.1f ps" $extreme \
            [expr {$compare eq "<" ? "under" : "over"}] $limit]
    }
}
foreach entry [select clk generator] {
    puts $report [format "%-44s %8.1f ps" "clock generator [lindex $entry 0]" [lindex $entry 3]]
}
puts $report ""

foreach {title entries} [list "Ten latest clk sinks" [lrange $core_sinks 0 9] \
                             "Ten latest clk_ctrl sinks" [lrange $control_sinks 0 9] \
                             "Ten latest flip-flops" [lrange $flops 0 9] \
                             "Ten earliest flip-flops" [lreverse [lrange $flops end-9 end]]] {
    puts $report $title
    foreach entry $entries {
        lassign $entry pin clock kind arrival
        puts $report [format "  %8.1f ps  %-9s %-8s %s" $arrival $clock $kind $pin]
    }
    puts $report ""
}

foreach failure $failures {
    puts $report "FAIL: $failure"
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report
check_inputs_unchanged
file rename -force $report_file.new $report_file

puts [format "clock tree: clk %.1f ps, clk_ctrl %.1f ps, skew %.1f ps: %s" \
    $core_worst $control_worst $skew [expr {[llength $failures] ? "FAIL" : "PASS"}]]
if {[llength $failures]} {
    exit 1
}
