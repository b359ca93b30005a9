# ==============================================================================
# scan_swap.tcl: replace plain flip-flops by scan flip-flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_net [$block findNet $scan(enable)]
if {$enable_net eq "NULL"} {
    error "no net $scan(enable) to drive the scan enables"
}

proc kept_out {name} {
    foreach pattern $::scan(exclude) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped  0
set excluded 0
set plain    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    if {[kept_out [$inst getName]]} {
        incr excluded
        continue
    }

    # Flip-flops without a scan twin (asynchronous set or reset, or a Q output)
    # must not be left where a chain expects them.
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master_name -> flop suffix] ||
        ![dict exists $kit(scan_twin) $flop]} {
        lappend plain "[$inst getName] ($master_name)"
        continue
    }
    set twin [dict get $kit(scan_twin) $flop]
    set scan_master [$db findMaster $twin$suffix]
    if {$scan_master eq "NULL"} {
        error "[$inst getName]: no cell $twin$suffix"
    }

    # The scan cell has more pins, so the instance is rebuilt under its own
    # name with every net moved across pin by pin.
    set name   [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach {pin net} $connections {
        odb::dbITerm_connect [$inst findITerm $pin] $net
    }
    odb::dbITerm_connect [$inst findITerm SE] $enable_net
    incr swapped
}
if {[llength $plain]} {
    error "flip-flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

global_connect

set report [open $out_dir/scan_swap.rpt w]
puts $report [format "%-24s %8d" "swapped to scan" $swapped]
puts $report [format "%-24s %8d" "kept out of the chains" $excluded]
close $report
puts "scan swap: $swapped flip-flops swapped, $excluded kept out"

write_db $out_dir/3_scan_swap.odb
