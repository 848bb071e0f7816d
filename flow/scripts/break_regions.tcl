# ==========================================================================
# break_regions.tcl
# Copy of the placed design with the merge unit moved
# ==========================================================================

read_db $::env(BUILD_DIR)/place.odb
set block [ord::get_db_block]

# Merge unit moved north of queue row B, out of the channel
set moved 0
set row_b_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [$inst getOrient] eq "R0"} {
        set row_b_top [expr {max($row_b_top, [[$inst getBBox] yMax])}]
    }
}
foreach inst [$block getInsts] {
    if {![string match {u_merge.*} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$row_b_top + 20000}]
    incr moved
}
puts "Moved $moved cells of the merge unit north of row B"

write_db $::env(BUILD_DIR)/broken_regions.odb
