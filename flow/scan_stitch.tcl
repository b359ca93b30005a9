# ==============================================================================
# scan_stitch.tcl: scan chains by location and scan enable tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/4_global_place.odb
read_sdc $::env(LAYOUT_SDC)
source $kit(rc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)

set block [ord::get_db_block]

# Centre of an instance or a port in database units.
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on an output pin, made if the pin has none.
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set name "scan_[string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create $block $name]
        odb::dbITerm_connect $iterm $net
    }
    return $net
}

# Drives an output port from a net. The tie cell that held it low in RTL, and
# any port buffer that placement put behind it, are removed once unloaded.
proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old_net [$bterm getNet]
    odb::dbBTerm_disconnect $bterm
    odb::dbBTerm_connect $bterm $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set driver ""
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "$port_name was driven by $master [$driver getName]"
        }
        set next_net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next_net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
}

proc port_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    return [$bterm getNet]
}

# ------------------------------------------------------------------------------
# Chains through the partitions
# ------------------------------------------------------------------------------

set first_spine_chain 0
set chain_report {}
if {$level eq "kbr_top"} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $floorplan(partition)} {
            lappend partitions [$inst getName]
        }
    }
    foreach name [lsort $partitions] {
        regexp {(\d+)$} $name -> partition
        set inst [$block findInst $name]
        for {set bit 0} {$bit < $scan(partition_chains)} {incr bit} {
            set chain [expr {$partition * $scan(partition_chains) + $bit}]
            set in_pin [$inst findITerm "$scan(in_port)\[$bit\]"]
            if {[$in_pin getNet] eq "NULL"} {
                odb::dbITerm_connect $in_pin [port_net "$scan(in_port)\[$chain\]"]
            }
            drive_port "$scan(out_port)\[$chain\]" [output_net [$inst findITerm "$scan(out_port)\[$bit\]"]]
            lappend chain_report [list $chain $name]
        }
    }
    set first_spine_chain [expr {[llength $partitions] * $scan(partition_chains)}]
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set chains [expr {$scan(chains) - $first_spine_chain}]
if {[llength $flops] < $chains} {
    error "[llength $flops] scan flip-flops for $chains chains"
}

# The flops are cut into equal strips across the longer side of their spread,
# and each chain runs out along its strip and back, so that both of its ends
# lie on the side nearest the scan ports.
set xs [lmap flop $flops {lindex $flop 1}]
set ys [lmap flop $flops {lindex $flop 2}]
set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set across [expr {$spread_x >= $spread_y ? 1 : 2}]
set along  [expr {3 - $across}]

set port_along [lindex [centre [$block findBTerm "$scan(in_port)\[$first_spine_chain\]"]] [expr {$along - 1}]]
set flop_along [expr {([tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop $along}]] + \
                       [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop $along}]]) / 2.0}]
set outward [expr {$port_along > $flop_along ? "-decreasing" : "-increasing"}]
set inward  [expr {$port_along > $flop_along ? "-increasing" : "-decreasing"}]

set flops [lsort -integer -index $across $flops]
set total [llength $flops]
set report [open $out_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $total / $chains}]
    set end   [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $start $end]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer $outward -index $along [lrange $strip 0 [expr {$middle - 1}]]] \
        [lsort -integer $inward  -index $along [lrange $strip $middle end]]]

    set port_index [expr {$first_spine_chain + $chain}]
    set net [port_net "$scan(in_port)\[$port_index\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        odb::dbITerm_connect [$inst findITerm SI] $net
        set net [output_net [$inst findITerm QN]]
    }
    drive_port "$scan(out_port)\[$port_index\]" $net
    puts $report "chain $port_index [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
}
foreach entry $chain_report {
    lassign $entry chain name
    puts $report "chain $chain partition $name"
}
close $report

# ------------------------------------------------------------------------------
# Scan enable tree and electrical repair
# ------------------------------------------------------------------------------

set_max_fanout $place(max_fanout) [current_design]
estimate_parasitics -placement
repair_design

set enable_loads [llength [[$block findNet $scan(enable)] getITerms]]
if {$enable_loads > $scan(max_fanout)} {
    error "$scan(enable) still drives $enable_loads pins"
}

write_db $out_dir/5_scan_stitch.odb
