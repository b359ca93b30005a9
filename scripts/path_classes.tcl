# ==============================================================================
# path_classes.tcl: worst setup paths of a layout by class
# ==============================================================================

source [file join $::env(LAYOUT_FLOW) setup.tcl]

set stage  $::env(CLASS_STAGE)
set report_file $::env(CLASS_REPORT)

# A DEF may stand in for a database, as in the check's own test.
if {[string match *.def $stage]} {
    read_def $stage
    set stage [file rootname [file tail $stage]]
} else {
    read_db $out_dir/$stage.odb
}
# After the clock tree the port budgets count from the built tree's mean
# arrival, as in the flow.
set placed [string match {[456]_*} $stage]
if {!$placed} {
    set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
source $kit(rc)
if {$placed} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Each class is a list of -from and -to objects. Register names are matched
# at their D pins, so every register of a class counts as an endpoint.
proc registers {names} {
    set expression [string map [list NAMES $names] {.*/(NAMES)(\[[0-9]+\])*\$_[^/]*/D}]
    return [get_pins -quiet -regexp $expression]
}

set files      [get_cells -quiet -regexp {.*/u_macro}]
set file_ins   [get_pins -quiet -of_objects $files -filter "direction == input"]
set data_ins   [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^scan_}]
set scan_ins   [get_ports -quiet scan_in*]
set scan_pins  [get_pins -quiet -regexp {.*\$_.*/SI}]

if {$level eq "kbr_part"} {
    set classes [list \
        "insertion loop"          [list -to [registers {slots_5|loop_ahead_5}]] \
        "transmittance loop"      [list -to [registers {transmittance_6}]] \
        "colour loop"             [list -to [registers {color_sum_8}]] \
        "exponent and opacity"    [list -to [registers {partial_1|kill_2|shift_2|fraction_2|coarse_3}]] \
        "alpha operand"           [list -to [registers {alpha_4|insert_4}]] \
        "colour terms"            [list -to [registers {weight_6|contribution_7}]] \
        "drain blends"            [list -to [registers {pair_[a-z_]+|third_[a-z_]+|pixel}]] \
        "register file read"      [list -from $files] \
        "register file write"     [list -to $file_ins] \
        "crossings in"            [list -from [get_ports $data_ins]] \
        "crossings out"           [list -to [all_outputs]] \
        "scan"                    [list -to $scan_pins] \
        "all"                     {} \
    ]
} else {
    set classes [list \
        "SRAM read"               [list -from $files] \
        "SRAM write"              [list -to $file_ins] \
        "partition inputs"        [list -to [get_pins -quiet -regexp {u_part[0-3]/.*} -filter "direction == input"]] \
        "partition outputs"       [list -from [get_pins -quiet -regexp {u_part[0-3]/.*} -filter "direction == output"]] \
        "control clock"           [list -to [get_clocks clk_ctrl]] \
        "ports in"                [list -from [get_ports $data_ins]] \
        "ports out"               [list -to [all_outputs]] \
        "scan"                    [list -to $scan_pins] \
        "all"                     {} \
    ]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_file.new w]
puts $report "Worst setup paths by class, $level, $stage, mode func, corner SS, period [get_property [get_clocks clk] period] ps"
puts $report ""
puts $report [format "%-22s %9s %9s  %s" class "slack ps" "failing" "worst path"]
set empty {}
set details {}
foreach {name arguments} $classes {
    if {[llength $arguments] && [llength [lindex $arguments 1]] == 0} {
        lappend empty $name
        puts $report [format "%-22s %9s %9s  %s" $name - - "no objects"]
        continue
    }
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    set failing [llength $paths]
    set worst [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
    if {[llength $worst] == 0} {
        puts $report [format "%-22s %9s %9d  %s" $name - $failing "no timed path"]
        continue
    }
    set path [lindex [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst] 0]
    puts $report [format "%-22s %9.1f %9d  %s -> %s" $name [get_property $path slack] $failing \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend details $name [get_property $path endpoint]
}
close $report

# Each class's worst path in full, beside the table
set detail [open $report_file.paths w]
foreach {name endpoint} $details {
    puts $detail "Class: $name"
    sta::with_output_to_variable text [list report_checks -to $endpoint -path_delay max \
        -fields {fanout capacitance slew} -digits 1]
    puts $detail $text
}
close $detail
file rename -force $report_file.new $report_file

# A class without objects means a renamed register, so the report is no answer.
if {[llength $empty]} {
    puts "path classes: no objects for [join $empty {, }]"
    exit 1
}
