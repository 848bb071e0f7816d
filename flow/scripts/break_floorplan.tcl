# ==========================================================================
# break_floorplan.tcl
# Flipped-macro copy of the placed design for the checker
# ==========================================================================

read_db $::env(BUILD_DIR)/place.odb

# Queue bank 0 turned to face south, against row A's rule
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
    if {![regexp {\[0\\?\]} [$inst getName]]} continue
    set box [$inst getBBox]
    set x   [$box xMin]
    set y   [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set moved [$inst getBBox]
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + $x - [$moved xMin]}] \
                      [expr {[lindex [$inst getLocation] 1] + $y - [$moved yMin]}]
    $inst setPlacementStatus FIRM
    puts "Flipped [$inst getName] to R0"
}

write_db $::env(BUILD_DIR)/broken.odb
