# ==============================================================================
# floorplan.tcl: outline, macros, rows and pins of one level
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(LAYOUT_NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Queries and pin runs
# ------------------------------------------------------------------------------

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Bits of a port in ascending index order.
proc port_bits {name} {
    set bits {}
    foreach port [concat [get_ports -quiet $name] [get_ports -quiet "$name\[*\]"]] {
        set port_name [get_full_name $port]
        if {[regexp {\[(\d+)\]$} $port_name -> index]} {
            dict set bits $port_name $index
        } else {
            dict set bits $port_name -1
        }
    }
    if {[dict size $bits] == 0} {
        error "no port matches $name"
    }
    return [lmap {port_name index} [lsort -integer -index 1 -stride 2 $bits] {set port_name}]
}

# Places ports one after another along an edge, on tracks of the layer.
proc place_port_run {ports edge layer start step pitch offset} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set track [expr {round(($start - $offset) / $pitch)}]
    set track_step [expr {round($step / $pitch)}]
    foreach port $ports {
        set along [expr {$offset + $track * $pitch}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr track $track_step
    }
}

# Moves a placed macro down by less than one track pitch, so that its pins on
# a horizontal layer lie on that layer's tracks, since the router finds no
# access to a block's pin between tracks. Returns the shift in microns.
proc align_pins {inst layer pitch offset} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                lassign [$inst getLocation] x y
                set box_centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
                set residue [expr {($box_centre - round($offset * $dbu)) % round($pitch * $dbu)}]
                $inst setPlacementStatus PLACED
                $inst setLocation $x [expr {$y - $residue}]
                return [expr {$residue / double($dbu)}]
            }
        }
    }
    error "[$inst getName] has no signal pin on $layer"
}

# ------------------------------------------------------------------------------
# Netlist area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    lassign [master_size [$inst getMaster]] width height
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "standard cell area" $cell_area]

if {$level eq "kbr_part"} {

    # --------------------------------------------------------------------------
    # Partition outline
    # --------------------------------------------------------------------------

    # Each lane's five files form one half of a column, and two lanes share a
    # column back to back. The core height is the file stack with its crossing
    # gap and bands, and the width follows from the utilization.
    set files [insts_of $floorplan(file_master)]
    lassign [master_size [[lindex $files 0] getMaster]] file_width file_height
    set lanes $floorplan(lanes)
    set files_per_lane [llength [lsearch -all -inline -not $floorplan(column) gap]]
    set gaps [llength [lsearch -all $floorplan(column) gap]]
    if {[llength $files] != $lanes * $files_per_lane} {
        error "expected [expr {$lanes * $files_per_lane}] register files, found [llength $files]"
    }

    # Files stack on the M4 pitch, so that their M4 pins lie on tracks, since
    # the router finds no access to a block's pin between tracks. Their M4
    # obstructions keep the wide-metal spacing apart.
    set file_pitch    [snap_up [expr {$file_height + $floorplan(file_spacing)}] $kit(m4_pitch)]
    set column_height [expr {$files_per_lane * $file_pitch + $gaps * $floorplan(crossing_gap)}]
    set core_height   [snap_up [expr {$column_height + $floorplan(north_band) + $floorplan(south_band)}] \
        $kit(row_height)]
    set area_width    [expr {($cell_area + $macro_area) / $floorplan(utilization) / $core_height}]
    set least_width   [expr {$lanes * ($file_width + $floorplan(min_lane_width))}]
    set core_width    [snap_up [expr {max($area_width, $least_width)}] [expr {2 * $kit(site_width)}]]
    set margin        $floorplan(core_margin)
    set die_width     [expr {$core_width + 2 * $margin}]
    set die_height    [expr {$core_height + 2 * $margin}]

    initialize_floorplan -site $kit(site) \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    source $kit(tracks)

    puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
    puts $report [format "%-28s %10.2f um" "file column height" $column_height]
    puts $report [format "%-28s %10.2f um" "core width from area" $area_width]
    puts $report [format "%-28s %10.2f um" "core width for the lanes" $least_width]
    puts $report [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
    puts $report [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
    puts $report [format "%-28s %10.1f um2" "die area" [expr {$die_width * $die_height}]]
    puts $report [format "%-28s %10.1f %%" "utilization" \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

    # --------------------------------------------------------------------------
    # Register file columns
    # --------------------------------------------------------------------------

    # Lane 2c lies west of column c and faces it with R0 files (pins on the
    # west side), lane 2c+1 lies east of it with MY files.
    set lane_width [expr {($core_width - $lanes * $file_width) / $lanes}]
    puts $report [format "%-28s %10.2f um" "logic width per lane" $lane_width]
    set slot_y {}
    set y [snap_up [expr {$margin + $floorplan(south_band)}] $kit(m4_pitch)]
    foreach entry $floorplan(column) {
        if {$entry eq "gap"} {
            set y [expr {$y + $floorplan(crossing_gap)}]
        } else {
            dict set slot_y $entry $y
            set y [expr {$y + $file_pitch}]
        }
    }
    foreach inst $files {
        if {![regexp {u_lane(\d+)[./]u_(slot\d+|accum)[./]} [$inst getName] -> lane kind]} {
            error "register file [$inst getName] belongs to no lane"
        }
        set column [expr {$lane / 2}]
        set column_x [expr {$margin + $column * 2 * ($lane_width + $file_width) + $lane_width}]
        set column_x [snap_down $column_x $kit(site_width)]
        if {$lane % 2 == 0} {
            set x $column_x
            set orient R0
        } else {
            set x [expr {$column_x + $file_width}]
            set orient MY
        }
        set y [dict get $slot_y $kind]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }

    lassign $floorplan(macro_halo) halo_x halo_y
    tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
        -halo_width_x $halo_x -halo_width_y $halo_y

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------

    set ports {}
    foreach name $pins(order) {
        lappend ports {*}[port_bits $name]
    }
    set span [expr {([llength $ports] - 1) * $pins(pitch) + $pins(corner_gap)}]
    if {$span > $pins(edge_share) * $die_height} {
        error [format "pin group needs %.1f um, more than %.0f%% of the east edge" $span [expr {100 * $pins(edge_share)}]]
    }
    set pin_start [expr {$margin + $core_height - $pins(corner_gap)}]
    place_port_run $ports east $pins(layer) $pin_start [expr {-$pins(pitch)}] $kit(m4_pitch) $kit(m4_offset)
    puts $report [format "%-28s %10d from y %.2f down to %.2f um" "east edge pins" [llength $ports] \
        $pin_start [expr {$pin_start - ([llength $ports] - 1) * $pins(pitch)}]]

} else {

    # --------------------------------------------------------------------------
    # Top outline
    # --------------------------------------------------------------------------

    # The partitions stand 2x2 at the die edges with channels of their halo
    # width, and the spine between them is one column of uniform width that
    # holds everything else. Its width comes from the utilization over the
    # die height, but never less than the widest macro row with the logic
    # that its pins face. The width is rounded down, so the utilization at
    # floorplan stays at or above the target.
    set partition_master [[lindex [insts_of $floorplan(partition)] 0] getMaster]
    lassign [master_size $partition_master] part_width part_height
    set partition_area [expr {4 * $part_width * $part_height}]
    set spine_content  [expr {$cell_area + $macro_area - $partition_area}]
    set channel        $floorplan(channel)
    if {$channel > $floorplan(channel_max)} {
        error "channel of $channel um is wider than $floorplan(channel_max) um"
    }

    set staging [insts_of $floorplan(staging_master)]
    set flush   [insts_of $floorplan(flush_master)]
    lassign [master_size [[lindex $staging 0] getMaster]] staging_width staging_height
    lassign [master_size [[lindex $flush 0] getMaster]] flush_width flush_height

    set half_height   [expr {$part_height + $channel / 2}]
    set die_height    [expr {2 * $half_height}]
    set spine_area    [expr {$spine_content / $floorplan(utilization)}]
    set area_width    [expr {$spine_area / $die_height}]
    set staging_least [expr {[llength $staging] * ($staging_width + $floorplan(staging_logic))}]
    set flush_least   [expr {$flush_width + $floorplan(flush_logic)}]
    set width_step    [expr {2 * $kit(site_width)}]
    set spine_width   [expr {max([snap_down $area_width $width_step], \
        [snap_up [expr {max($staging_least, $flush_least)}] $width_step])}]
    set die_width     [expr {2 * $part_width + 2 * $channel + $spine_width}]
    set spine_core    [expr {$die_height * $spine_width}]

    # The flush SRAMs stand one above the other, so their stack must end
    # below the die centre, where the partitions' pins meet.
    set flush_top [expr {$floorplan(flush_band) + [llength $flush] * $flush_height}]
    set staging_bottom [expr {$die_height - $floorplan(staging_band) - $staging_height}]
    if {$flush_top > $half_height || $staging_bottom < $half_height} {
        error "the SRAM columns reach past the die centre"
    }

    initialize_floorplan -site $kit(site) \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list 0 0 $die_width $die_height]
    source $kit(tracks)

    puts $report [format "%-28s %10.1f um2" "SRAM area" [expr {$macro_area - $partition_area}]]
    puts $report [format "%-28s %10.2f x %.2f um" "partition" $part_width $part_height]
    puts $report [format "%-28s %10.1f um2" "spine area at target" $spine_area]
    puts $report [format "%-28s %10.2f um" "spine width from area" $area_width]
    puts $report [format "%-28s %10.2f um" "spine width for staging" $staging_least]
    puts $report [format "%-28s %10.2f um" "spine width for flush" $flush_least]
    puts $report [format "%-28s %10.2f um" "spine width" $spine_width]
    puts $report [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
    puts $report [format "%-28s %10.1f um2" "die area" [expr {$die_width * $die_height}]]
    puts $report [format "%-28s %10.1f um2" "spine core area" $spine_core]
    puts $report [format "%-28s %10.1f %%" "utilization" [expr {100 * $spine_content / $spine_core}]]

    # --------------------------------------------------------------------------
    # Partitions and channels
    # --------------------------------------------------------------------------

    set spine_x0 [expr {$part_width + $channel}]
    set spine_x1 [expr {$spine_x0 + $spine_width}]
    set north_y  [expr {$part_height + $channel}]
    foreach {name row side orient} $floorplan(partitions) {
        set x [expr {$side eq "west" ? 0 : $spine_x1 + $channel}]
        set y [expr {$row eq "south" ? 0 : $north_y}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        set y [expr {$y - [align_pins [$block findInst $name] $pins(block_layer) $kit(m4_pitch) $kit(m4_offset)]}]
        [$block findInst $name] setPlacementStatus FIRM

        # Channels are kept free of cells by a hard blockage around each partition.
        set x0 [expr {$side eq "west" ? 0 : $x - $channel}]
        set x1 [expr {$side eq "west" ? $x + $part_width + $channel : $die_width}]
        set y0 [expr {$row eq "south" ? 0 : $y - $channel / 2}]
        set y1 [expr {$row eq "south" ? $part_height + $channel / 2 : $die_height}]
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }

    # --------------------------------------------------------------------------
    # Spine rows
    # --------------------------------------------------------------------------

    set site [[lindex [$block getRows] 0] getSite]
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    set site_step [expr {round($kit(site_width) * $dbu)}]
    set row_step  [expr {round($kit(row_height) * $dbu)}]
    set row_count [expr {round($die_height / $kit(row_height))}]
    for {set row 0} {$row < $row_count} {incr row} {
        odb::dbRow_create $block "spine_row_$row" $site \
            [expr {round($spine_x0 * $dbu)}] [expr {$row * $row_step}] \
            [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL \
            [expr {round($spine_width * $dbu) / $site_step}] $site_step
    }

    # --------------------------------------------------------------------------
    # SRAMs
    # --------------------------------------------------------------------------

    # Staging banks stand back to back at the north edge with pins facing the
    # ingest logic on both sides. A small gap keeps their M4 obstructions at
    # the wide-metal spacing.
    set centre [expr {($spine_x0 + $spine_x1) / 2}]
    set west_x [snap_down [expr {$centre - $staging_width - $floorplan(staging_gap) / 2}] $kit(site_width)]
    set east_x [snap_up [expr {$centre + $floorplan(staging_gap) / 2}] $kit(site_width)]
    foreach inst $staging x [list $west_x $east_x] orient {R0 MY} {
        place_macro -macro_name [$inst getName] -location [list $x $staging_bottom] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }

    # Flush banks stand one above the other against the east side of the
    # spine, pins west toward the flush logic, the clock corner and the scan pins.
    set flush_x [snap_down [expr {$spine_x1 - $flush_width}] $kit(site_width)]
    set flush_y $floorplan(flush_band)
    foreach inst $flush {
        place_macro -macro_name [$inst getName] -location [list $flush_x $flush_y] -orientation R0 -exact
        align_pins $inst $pins(block_layer) $kit(m4_pitch) $kit(m4_offset)
        $inst setPlacementStatus FIRM
        set flush_y [snap_up [expr {$flush_y + $flush_height}] $kit(row_height)]
    }

    lassign $floorplan(macro_halo) halo_x halo_y
    tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
        -halo_width_x $halo_x -halo_width_y $halo_y

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------

    set north_ports {}
    foreach name $pins(north) {
        lappend north_ports {*}[port_bits $name]
    }
    set run [expr {([llength $north_ports] - 1) * $pins(pitch)}]
    place_port_run $north_ports north $pins(north_layer) [expr {$centre - $run / 2}] $pins(pitch) \
        $kit(m5_pitch) $kit(m5_offset)

    set south_ports {}
    foreach name $pins(south) {
        lappend south_ports {*}[port_bits $name]
    }
    set run [expr {([llength $south_ports] - 1) * $pins(pitch)}]
    place_port_run $south_ports south $pins(south_layer) [expr {$centre - $run / 2}] $pins(pitch) \
        $kit(m5_pitch) $kit(m5_offset)

    set scan_ports {}
    foreach name $pins(scan) {
        lappend scan_ports {*}[port_bits $name]
    }
    place_port_run $scan_ports south $pins(south_layer) [expr {$spine_x0 + $pins(corner_gap)}] $pins(pitch) \
        $kit(m5_pitch) $kit(m5_offset)
    if {$spine_x0 + $pins(corner_gap) + [llength $scan_ports] * $pins(pitch) > $centre - $run / 2} {
        error "scan pins run into the pixel output pins"
    }

    # Clock and resets enter at the south-west corner above the partition's own layers.
    set corner_ports {}
    foreach name $pins(corner) {
        lappend corner_ports {*}[port_bits $name]
    }
    place_port_run $corner_ports south $pins(corner_layer) $pins(corner_gap) $pins(corner_pitch) \
        $kit(m7_pitch) $kit(m7_offset)
}

close $report

write_db $out_dir/1_floorplan.odb
