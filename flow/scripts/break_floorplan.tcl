# ==========================================================================
# break_floorplan.tcl
# Broken copy of the placed design for the checker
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

# One input of the first spare gate left floating. The spare is released
# from dont_touch for the change, since odb refuses it otherwise.
set gates [lsort [lmap inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+_\d+_[a-z0-9]+$} [$inst getName]] || ![$inst isDoNotTouch]} continue
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
if {![llength $gates]} {
    error "no spare gate in the placed design"
}
set spare [$block findInst [lindex $gates 0]]
set input [lindex [lmap iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}] 0]
$spare setDoNotTouch 0
$input disconnect
$spare setDoNotTouch 1
puts "Left [$spare getName]/[[$input getMTerm] getName] floating"

# The second spare gate's output wired to a new inverter beside it
set loaded [$block findInst [lindex $gates 1]]
set output [lindex [lmap iterm [$loaded getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
}] 0]
set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] broken_spare_load]
lassign [$loaded getLocation] x y
$load setLocation $x $y
$load setPlacementStatus PLACED
set net [odb::dbNet_create $block broken_spare_output]
$loaded setDoNotTouch 0
$output connect $net
$loaded setDoNotTouch 1
[$load findITerm A] connect $net
puts "Loaded [$loaded getName]/[[$output getMTerm] getName] with [$load getName]"

# The third spare gate released from dont_touch
set released [$block findInst [lindex $gates 2]]
$released setDoNotTouch 0
puts "Released [$released getName] from dont_touch"

# The first spare flop clocked from the clk port, ahead of every root gate
set flops [lsort [lmap inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+_\d+_flop$} [$inst getName]]} continue
    $inst getName
}]]
if {[llength $flops] < 2} {
    error "fewer than two spare flops in the placed design"
}
set free [$block findInst [lindex $flops 0]]
set clock [$free findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk] getNet]
puts "Clocked [$free getName] from the clk port"

# The second spare flop bypassed in its scan chain. Its scan input is left
# open, so that the chain's trace cannot take the old path through it.
set bypassed [$block findInst [lindex $flops 1]]
set scan_input [$bypassed findITerm SCD]
set chain_net  [$scan_input getNet]
set output_net [[$bypassed findITerm Q] getNet]
foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $bypassed} continue
    $iterm disconnect
    $iterm connect $chain_net
}
$scan_input disconnect
puts "Bypassed [$bypassed getName] in its scan chain"

# One link data isolation cell moved 100 um east of its pin
set isolation [lsort [lmap inst [$block getInsts] {
    if {![string match *u_isolate* [$inst getName]]} continue
    $inst getName
}]]
if {![llength $isolation]} {
    error "no isolation cell in the placed design"
}
set moved [$block findInst [lindex $isolation 0]]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + int(100.0 * [$block getDefUnits])}] $y
puts "Moved [$moved getName] 100 um east"

write_db $::env(BUILD_DIR)/broken.odb
