# ==============================================================================
# pdn.tcl: power grid of one level
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "kbr_part"} {

    # --------------------------------------------------------------------------
    # Partition grid
    # --------------------------------------------------------------------------

    # The M5 straps are the partition's supply pins, on which the top lands.
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
    add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
    add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
    add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
        -pitch $pdn(m5_pitch) -offset $pdn(m5_offset) -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    # Register files bring VDD and VSS out on M4 across their width.
    define_pdn_grid -name files -macro -cells $floorplan(file_master) -voltage_domains CORE \
        -halo {0 0 0 0}
    add_pdn_connect -grid files -layers {M4 M5}

} else {

    # --------------------------------------------------------------------------
    # Spine grid
    # --------------------------------------------------------------------------

    # M7 straps run the full height of the spine, between the channel
    # blockages. The partitions' M5 pins reach M8 by stacked vias that pass
    # M6 and M7 freely.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set spine_west [$die xMin]
    set spine_east [$die xMax]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
            if {[$box xMin] == [$die xMin]} {
                set spine_west [$box xMax]
            } else {
                set spine_east [$box xMin]
            }
        }
    }
    set m7_offset [expr {($spine_west - [$die xMin]) / double($dbu) + $pdn(m7_offset)}]
    set m7_count  [expr {int((($spine_east - $spine_west) / double($dbu) - 2 * $pdn(m7_offset) \
        - 2 * $pdn(m7_width) - $pdn(m7_spacing)) / $pdn(m7_pitch)) + 1}]

    define_pdn_grid -name spine -voltage_domains CORE
    add_pdn_stripe -grid spine -layer M1 -width $pdn(rail_width) -followpins
    add_pdn_stripe -grid spine -layer M2 -width $pdn(rail_width) -followpins
    add_pdn_stripe -grid spine -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
        -pitch $pdn(m7_pitch) -offset $m7_offset -number_of_straps $m7_count
    add_pdn_stripe -grid spine -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) \
        -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
    add_pdn_stripe -grid spine -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) \
        -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
    add_pdn_connect -grid spine -layers {M1 M2}
    add_pdn_connect -grid spine -layers {M2 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
    add_pdn_connect -grid spine -layers {M7 M8}
    add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

    # --------------------------------------------------------------------------
    # Partitions and SRAMs
    # --------------------------------------------------------------------------

    # Each partition's M5 supply pins meet the M8 mesh through stacked vias,
    # and through a mesh of M6 and M7 over the partition between them.
    define_pdn_grid -name partitions -macro -cells $floorplan(partition) -voltage_domains CORE \
        -halo {0 0 0 0}
    add_pdn_stripe -grid partitions -layer M6 -width $pdn(part_m6_width) -spacing $pdn(part_m6_spacing) \
        -pitch $pdn(part_m6_pitch) -offset $pdn(part_m6_offset)
    add_pdn_stripe -grid partitions -layer M7 -width $pdn(part_m7_width) -spacing $pdn(part_m7_spacing) \
        -pitch $pdn(part_m7_pitch) -offset $pdn(part_m7_offset)
    add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $pdn(cut_pitch_m6_m7)
    add_pdn_connect -grid partitions -layers {M5 M6} -cut_pitch $pdn(cut_pitch_m6_m7)
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
    add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $pdn(cut_pitch_m6_m7)

    define_pdn_grid -name srams -macro -cells [list $floorplan(staging_master) $floorplan(flush_master)] \
        -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch $pdn(cut_pitch_m6_m7)
}

pdngen

write_db $out_dir/2_pdn.odb
