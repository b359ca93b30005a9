# ==============================================================================
# break_placement.tcl: overlapping register file and a loose supply pin
# ==============================================================================

source [file join [file dirname [info script]] ../../flow/setup.tcl]

read_db $::env(LAYOUT_SOURCE)/5_scan_stitch.odb
set block [ord::get_db_block]

set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(file_master)} {
        lappend files $inst
    }
}
set first  [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $files] 0]
set second [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $files] 1]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation $x [expr {$y + 1000}]
$second setPlacementStatus FIRM
puts "moved [$second getName] onto [$first getName]"

foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {![[$inst getMaster] isBlock] && $iterm ne "NULL"} {
        odb::dbITerm_disconnect $iterm
        puts "disconnected [$inst getName]/VDD"
        break
    }
}

write_db $out_dir/5_scan_stitch.odb
