# ==============================================================================
# synth.tcl: gatesyn synthesis of one level
# ==============================================================================

# Arguments
set arg [dict create lib {} blackbox {} threads 1]
foreach word $argv {
    set key [lindex [split $word =] 0]
    set value [string range $word [expr {[string length $key] + 1}] end]
    if {$key in {lib blackbox}} {
        dict lappend arg $key $value
    } else {
        dict set arg $key $value
    }
}
set top [dict get $arg top]
set out [dict get $arg out]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first because the first library sets the units (ps, fF).
# The macros' views are in ns and pF and are read last.
foreach lib [dict get $arg lib] {
    read_liberty $lib
}

# Cells the platform bars, the flop without a scan twin, latches,
# negative-edge flops, and scan flops, which come in after placement. Clock
# gates are instantiated in the RTL, and none is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

set_thread_count [dict get $arg threads]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, their polarity and their twins, so that the
# sign-off check against the RTL and the equivalence check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

set files {}
set list [open [dict get $arg files]]
foreach line [split [string trim [read $list]] \n] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $list

set read_options [list -top $top]
foreach box [dict get $arg blackbox] {
    lappend read_options -blackbox $box
}

read_rtl {*}$read_options {*}$files

# Every module keeps its own level with the ports of the RTL, so that the
# constraints and the layout scripts find instances by their RTL paths.
set_keep_hierarchy -all -in_place

read_sdc -read_dir /opt/signoff [dict get $arg sdc]

# Synthesis sizes every path to its own zero-slack estimate, which placement
# then misses by 20 to 65 ps, so it aims inside the sign-off setup margin.
set margin [dict get $arg margin]
foreach clock [get_clocks *] {
    set_clock_uncertainty -setup [expr {28.0 + $margin}] $clock
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                   > $out/results.rpt
report_checks -path_count 10     > $out/paths.rpt
report_estimate -path_count 4    > $out/estimate.rpt
report_cell_usage                > $out/cells_by_module.rpt
report_check_types -violators    > $out/electrical.rpt

# Cells by block and by threshold voltage. Buffers, inverters and tie cells
# are counted apart, so that logic cells can be set against the planned size.
set count [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        set flavour macro
    }
    set block [lsearch -inline [split [get_full_name $cell] /.] u_*]
    if {$block eq ""} {
        set block $top
    }
    set kind logic
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match TIE* $master]} {
        set kind buffer
    }
    dict incr count "$block $flavour $kind"
    dict incr count "all $flavour $kind"
}

set report [open $out/cells_by_vt.rpt w]
puts $report [format "%-16s %8s %8s %8s %8s %8s %8s %7s" \
    block logic buffers LVT RVT SLVT macros SLVT%]
set blocks [lsort -unique [lmap key [dict keys $count] {lindex $key 0}]]
foreach block [concat [lsearch -all -inline -not $blocks all] all] {
    set by [dict create logic 0 buffer 0 L 0 R 0 SL 0 macro 0]
    dict for {key number} $count {
        lassign $key name flavour kind
        if {$name ne $block} continue
        dict incr by $flavour $number
        if {$flavour ne "macro"} {
            dict incr by $kind $number
        }
    }
    set cells [expr {[dict get $by L] + [dict get $by R] + [dict get $by SL]}]
    set share [expr {$cells ? 100.0 * [dict get $by SL] / $cells : 0.0}]
    puts $report [format "%-16s %8d %8d %8d %8d %8d %8d %6.1f%%" $block \
        [dict get $by logic] [dict get $by buffer] [dict get $by L] [dict get $by R] \
        [dict get $by SL] [dict get $by macro] $share]
}
close $report
