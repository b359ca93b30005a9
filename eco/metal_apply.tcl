# ==============================================================================
# metal_apply.tcl: patch cells wired onto free spare cells
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(METAL_BASE)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The function of a master, without its flavour: NAND2x1_ASAP7_75t_L and
# NAND2x1_ASAP7_75t_R are both NAND2x1.
proc function_of {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A net of the patch map: old:NAME is a net of the database, any other name
# the new output net of the spare that drives it.
proc patch_net {block patch_nets patch_net} {
    if {[string match old:* $patch_net]} {
        return [$block findNet [string range $patch_net 4 end]]
    }
    if {![dict exists $patch_nets $patch_net]} {
        error "patch net $patch_net has no driver"
    }
    return [dict get $patch_nets $patch_net]
}

# Points of the registers that a patch net reaches through the patch
proc reached {patch_net} {
    global sinks readers outputs
    set points {}
    if {[dict exists $sinks $patch_net]} {
        lappend points {*}[dict get $sinks $patch_net]
    }
    if {[dict exists $readers $patch_net]} {
        foreach reader [dict get $readers $patch_net] {
            lappend points {*}[reached [dict get $outputs $reader]]
        }
    }
    return [lsort -unique $points]
}

# The netlist is edited through instances that carry dont_touch, which odb
# refuses, so the flag is lifted for the edit and set again.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set cones    {}
set cells    {}
set register_lines {}
set channel [open $::env(METAL_PATCH)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        cone     { dict set cones [lindex $line 1] [lindex $line 2] }
        cell     { lappend cells [lrange $line 1 end] }
        register { lappend register_lines [lrange $line 1 end] }
        default  { error "patch map: unknown line: $line" }
    }
}
close $channel
puts [format "patch: %d cones, %d cells, %d registers" [dict size $cones] [llength $cells] [llength $register_lines]]

set instance_count [llength [$block getInsts]]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# A spare is free while every input is on its group's tie net and its output
# drives nothing.
set free {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_(\d+)$} [$inst getName] -> group]} {
        continue
    }
    incr spare_count
    set tie "spare_g${group}_low"
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie} {
                set unused 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
                set unused 0
            }
        }
    }
    if {$unused} {
        dict lappend free [function_of [[$inst getMaster] getName]] [list $inst $group [center $inst]]
    }
}
puts [format "spares: %d, free %d" $spare_count [llength [concat {*}[dict values $free]]]]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Every patch cell aims at the registers that its output reaches, because
# the old D nets that the patch reads end at that register bank anyway. The
# last stages, which drive a D pin or read a changed register's old D value,
# are served first, so that they take the spares beside their registers.
set register_points {}
set sinks {}
set late_nets {}
foreach entry $register_lines {
    lassign $entry cone name pin patch_net old_d
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the database"
    }
    dict lappend register_points $cone [center $inst]
    dict lappend sinks $patch_net [center $inst]
    dict set late_nets $patch_net 1
    dict set late_nets $old_d 1
}

# Registers that each patch net reaches, from the D pins back
set readers {}
set outputs {}
foreach entry $cells {
    lassign $entry cone name master connections
    foreach {pin patch_net} $connections {
        if {[[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set outputs $name $patch_net
        } else {
            dict lappend readers $patch_net $name
        }
    }
}

foreach entry $cells {
    foreach {pin patch_net} [lindex $entry 3] {
        if {[string match old:* $patch_net] && [$block findNet [string range $patch_net 4 end]] eq "NULL"} {
            error "cut net [string range $patch_net 4 end] is not in the database"
        }
    }
}

set wanted {}
foreach entry $cells {
    lassign $entry cone name master connections
    set stage 1
    foreach {pin patch_net} $connections {
        if {[dict exists $late_nets $patch_net]} {
            set stage 0
        }
    }
    set points [reached [dict get $outputs $name]]
    if {![llength $points]} {
        error "patch cell $name reaches no register"
    }
    lappend wanted [list $name $master [mean $points] $stage]
}

# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------

# The last stages are served first. Within each, the nearest cell and spare
# of one function are paired first, over every cone at once, so groups are
# shared across cones as distance decides. A spare of another flavour serves
# as well as one of the patch's.
set pairs {}
foreach item $wanted {
    lassign $item name master point stage
    if {![dict exists $free [function_of $master]]} {
        error "no free spare of [function_of $master] for $name"
    }
    foreach spare [dict get $free [function_of $master]] {
        lappend pairs [list $stage [distance $point [lindex $spare 2]] $name [[lindex $spare 0] getName]]
    }
}
set assigned {}
set taken {}
foreach pair [lsort -integer -index 0 [lsort -real -index 1 $pairs]] {
    lassign $pair stage length name spare
    if {[dict exists $assigned $name] || [dict exists $taken $spare]} {
        continue
    }
    dict set assigned $name $spare
    dict set taken $spare $name
}
foreach item $wanted {
    if {![dict exists $assigned [lindex $item 0]]} {
        error "too few free spares of [lindex $item 1] for the patch"
    }
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

set new_nets {}
set gained   {}
set lost     {}
set patch_nets {}

# Outputs of the used spares
foreach entry $cells {
    lassign $entry cone name master connections
    set inst [$block findInst [dict get $assigned $name]]
    foreach {pin patch_net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            set net_name "[$inst getName]_out"
            if {[$block findNet $net_name] ne "NULL"} {
                error "net $net_name exists already"
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            reconnect $iterm $net
            dict set patch_nets $patch_net $net
            dict set new_nets $net_name 1
        }
    }
}

# Inputs of the used spares leave their tie nets
foreach entry $cells {
    lassign $entry cone name master connections
    set inst [$block findInst [dict get $assigned $name]]
    foreach {pin patch_net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm isInputSignal]} {
            dict set lost [[$iterm getNet] getName] 1
            set net [patch_net $block $patch_nets $patch_net]
            reconnect $iterm $net
            if {![dict exists $new_nets [$net getName]]} {
                dict set gained [$net getName] 1
            }
        }
    }
}

# D pins of the named registers move to the patch outputs. The old driver
# stays where it is.
foreach entry $register_lines {
    lassign $entry cone name pin patch_net old_d
    set iterm [[$block findInst $name] findITerm $pin]
    dict set lost [[$iterm getNet] getName] 1
    set net [patch_net $block $patch_nets $patch_net]
    reconnect $iterm $net
    if {![dict exists $new_nets [$net getName]]} {
        dict set gained [$net getName] 1
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

if {[llength [$block getInsts]] != $instance_count} {
    error "the instance count changed"
}
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "[$inst getName] changed its master or place"
    }
}
foreach entry $cells {
    set inst [$block findInst [dict get $assigned [lindex $entry 1]]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match spare_g*_low [[$iterm getNet] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
        }
    }
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

set filler_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $finish(fillers) {
        if {[string match $pattern $master]} {
            dict set filler_masters $master 1
        }
    }
}
write_db      $out_dir/1_apply.odb
write_verilog -remove_cells [dict keys $filler_masters] $out_dir/1_apply.v

set changed [lsort -unique [concat [dict keys $new_nets] [dict keys $gained] [dict keys $lost]]]
set channel [open $out_dir/changed_nets.txt w]
foreach name $changed {
    puts $channel $name
}
close $channel

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $out_dir/apply.rpt w]
puts $report [format "%-40s %8d" "patch cells" [llength $cells]]
puts $report [format "%-40s %8d" "spares in the database" $spare_count]
puts $report [format "%-40s %8d" "nets changed" [llength $changed]]
puts $report [format "%-40s %8d" "  new" [dict size $new_nets]]
puts $report [format "%-40s %8d" "  gained loads" [dict size $gained]]
puts $report [format "%-40s %8d" "  lost loads" [dict size $lost]]
set floating 0
foreach name [dict keys $lost] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        incr floating
    }
}
puts $report [format "%-40s %8d" "  left with a driver alone" $floating]
puts $report ""

set by_master {}
foreach entry $cells {
    dict incr by_master [[[$block findInst [dict get $assigned [lindex $entry 1]]] getMaster] getName]
}
puts $report "Spares used by master"
dict for {master count} [lsort -stride 2 $by_master] {
    puts $report [format "  %-28s %4d" $master $count]
}
puts $report ""

# Distance is Manhattan, from the spare's centre to the nearest register of
# its cone.
puts $report "Spares used"
puts $report [format "  %-18s %-22s %-6s %-18s %9s" spare master group "patch cell" "reg (um)"]
set groups {}
set group_cells {}
set longest 0.0
foreach entry $cells {
    lassign $entry cone name function connections
    set spare [dict get $assigned $name]
    set master [[[$block findInst $spare] getMaster] getName]
    regexp {^spare_g(\d+)_} $spare -> group
    dict incr groups $group
    dict lappend group_cells $group [regsub {_ASAP7_75t} $master {}]
    set nearest {}
    foreach point [dict get $register_points $cone] {
        set length [expr {[distance [center [$block findInst $spare]] $point] / $dbu}]
        if {$nearest eq "" || $length < $nearest} {
            set nearest $length
        }
    }
    set longest [expr {max($longest, $nearest)}]
    puts $report [format "  %-18s %-22s g%-5s %-18s %9.2f" $spare $master $group $name $nearest]
}
puts $report ""
puts $report "Spares used by group"
foreach group [lsort [dict keys $group_cells]] {
    puts $report [format "  g%-5s %s" $group [join [lsort [dict get $group_cells $group]] " "]]
}
puts $report ""
puts $report [format "%-40s %8d" "groups used" [dict size $groups]]
puts $report [format "%-40s %8.2f um" "farthest spare from its register" $longest]
close $report
