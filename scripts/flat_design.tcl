# ==============================================================================
# flat_design.tcl: both levels linked flat with extracted parasitics
# ==============================================================================

set part_netlist  $::env(FLAT_PART_NETLIST)
set top_netlist   $::env(FLAT_TOP_NETLIST)
set part_spef     $::env(FLAT_PART_SPEF)
set top_spef      $::env(FLAT_TOP_SPEF)

foreach file [list $part_netlist $top_netlist $part_spef $top_spef] {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}

# A level rebuilt after its extraction leaves a SPEF of other nets.
foreach {netlist spef} [list $part_netlist $part_spef $top_netlist $top_spef] {
    if {[file mtime $spef] < [file mtime $netlist]} {
        error "$spef is older than $netlist: extract it again"
    }
}

# The layout may be rebuilt while the session runs. Its figures then belong
# to no one layout, so the session fails and is run again.
set input_times [lmap file [list $part_netlist $top_netlist $part_spef $top_spef] {file mtime $file}]
proc check_inputs_unchanged {} {
    set files [list $::part_netlist $::top_netlist $::part_spef $::top_spef]
    if {[lmap file $files {file mtime $file}] ne $::input_times} {
        error "an input changed during the run: run it again on a settled layout"
    }
}

# A command's own messages, echoed and returned, with its errors kept.
proc logged {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$code} {
        error "$command: $result"
    }
    return [list $result $log]
}

# The partition's Liberty view is left out on purpose, so that its instances
# can only link to the partition's routed netlist.
set ::env(LAYOUT_BLOCK_LEF) {}
set ::env(LAYOUT_BLOCK_LIB) {}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/asap7.cfg.tcl
source $flow_dir/kbr_part.cfg.tcl
set file_master $floorplan(file_master)
set part_macro_libs $level_cfg(macro_libs)
source $flow_dir/kbr_top.cfg.tcl
set top_macro_libs [lrange $level_cfg(macro_libs) 0 end-1]
set partitions [lmap {instance side column orient} $floorplan(partitions) {set instance}]

# The settings loop over their own corners, so the session's is set after them.
set corner $::env(FLAT_CORNER)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

if {![info exists kit(libs,$corner)]} {
    error "no kit libraries for corner $corner"
}
foreach lib [concat $kit(libs,$corner) $part_macro_libs $top_macro_libs] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

read_verilog $part_netlist
read_verilog $top_netlist
lassign [logged {link_design kbr_top}] linked_ok link_log
if {$linked_ok ne "1"} {
    error "kbr_top does not link"
}

# Tap cells have no timing view and link as black boxes. Any other missing
# module, the partition's above all, fails the run.
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![string match $kit(tap_cell) $module]} {
        error "$module has no netlist or Liberty view"
    }
}

set linked {}
foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq $floorplan(partition)} {
        lappend linked [get_full_name $cell]
        if {![get_property $cell is_hierarchical]} {
            error "[get_full_name $cell] is linked to a leaf view, not the partition's netlist"
        }
    }
}
if {[lsort $linked] ne [lsort $partitions]} {
    error "partition instances [lsort $linked], expected [lsort $partitions]"
}

set leaf_count 0
foreach cell [get_cells -quiet -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
        incr leaf_count
    }
}
puts [format "linked kbr_top with %s: %d leaf cells" [join $linked {, }] $leaf_count]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A warning here is a net or pin of the SPEF that the netlist lacks.
foreach {instance spef} [concat [list {} $top_spef] [concat {*}[lmap instance $partitions {list $instance $part_spef}]]] {
    set path [expr {$instance eq "" ? {} : [list -path $instance]}]
    lassign [logged [list read_spef {*}$path $spef]] read_ok spef_log
    if {$read_ok ne "1" || [regexp {Warning|Error} $spef_log]} {
        error "cannot annotate [expr {$instance eq {} ? {kbr_top} : $instance}] from $spef"
    }
}

# Every net with a load must carry the extracted parasitics, or it is timed
# as a bare wire and reads optimistic. The annotation report also lists
# drivers without loads, which the extraction leaves out, so each listed
# driver's net is looked at on its own.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "cannot read the parasitic annotation report:\n$annotation"
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    error "partially annotated drivers"
}
set dangling 0
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {![llength $pin]} {
        set pin [get_pins -quiet $name]
    }
    if {![llength $pin]} {
        error "cannot find the listed driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        incr dangling
        continue
    }
    sta::with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
    if {![regexp {Number of loads: (\d+)} $text -> loads] || ![regexp {Wire capacitance: ([-\d.]+)} $text -> wire]} {
        error "cannot read the net of $name:\n$text"
    }
    if {$loads == 0} {
        incr dangling
    } elseif {$wire <= 0.0} {
        lappend bare [get_full_name $pin]
    }
}
if {[llength $bare]} {
    puts [join $bare \n]
    error "[llength $bare] driven nets without parasitics"
}
puts "parasitics: every loaded net annotated ($listed drivers listed, $dangling without loads)"
