# ==========================================================================
# link_gate_eco.tcl
# Metal-only ECO: link gates open on an accepted word
# ==========================================================================

read_db $::env(ECO_START)/final.odb
source flow/scripts/load.tcl
source eco/scripts/spare_procs.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START)/final_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints

puts "Before the metal-only ECO"
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Valid input of each link's OR cell
# --------------------------------------------------------------------------
# Synthesis may swap the OR's inputs, so the valid input is the one whose
# net reaches the link{k}_valid port through buffers alone. The links are
# taken in order of setup slack at that input, so that the link with the
# least slack takes the nearest spares.
set links {}
for {set link 0} {$link < 4} {incr link} {
    set enable_cell [spare_find_inst "g_link\[$link\].u_link_enable"]
    set valid_pins {}
    foreach pin {A B} {
        if {[spare_source_port [[$enable_cell findITerm $pin] getNet]] eq "link${link}_valid"} {
            lappend valid_pins $pin
        }
    }
    if {[llength $valid_pins] != 1} {
        error "link $link: the OR cell has [llength $valid_pins] inputs driven from link${link}_valid"
    }
    set valid_pin [lindex $valid_pins 0]
    set slack [get_property [get_pins "g_link\[$link\].u_link_enable/$valid_pin"] slack_max]
    lappend links [list $link $valid_pin $slack]
    puts [format "Link %d: valid on %s/%s, setup slack %.3f ns" $link [$enable_cell getName] $valid_pin $slack]
}
set links [lsort -real -index 2 $links]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
# For each link a NAND of valid and ready and an inverter behind it take
# the place of the valid pin on the OR cell's valid input, so that the OR
# passes an accepted word or a wake condition, as the patched RTL does.
# The NAND and inverter are the free ones nearest the OR cell, so that
# the valid branch that fed the OR stays short. The ready register sits
# with the link's other registers, over 1 mm from the gate, so its output
# reaches the NAND through the free buffer nearest the register.
global_route -start_incremental

set used    {}
set touched [dict create]
foreach entry $links {
    lassign $entry link valid_name
    set enable_cell [spare_find_inst "g_link\[$link\].u_link_enable"]
    set ready_reg   [spare_find_inst "link${link}_ready_reg"]
    set valid_pin   [$enable_cell findITerm $valid_name]
    set valid_net   [$valid_pin getNet]
    set ready_net   [[$ready_reg findITerm Q] getNet]
    lassign [spare_centre $enable_cell] x y

    set nand   [spare_nearest nand2 $x $y]
    lassign [spare_centre $nand] nand_x nand_y
    set invert [spare_nearest inv $nand_x $nand_y]
    lassign [spare_centre $ready_reg] ready_x ready_y
    set repeat [spare_nearest buf $ready_x $ready_y]

    foreach inst [list $nand $invert $repeat] {
        foreach net [spare_release $inst] {
            dict set touched $net 1
        }
    }

    set ready_far  [odb::dbNet_create $block "g_link\[$link\].link_ready_far"]
    set accept_low [odb::dbNet_create $block "g_link\[$link\].link_accept_n"]
    set accept     [odb::dbNet_create $block "g_link\[$link\].link_accept"]
    foreach net [list $ready_far $accept_low $accept] {
        $net setSigType SIGNAL
    }

    [$repeat findITerm A] connect $ready_net
    [$repeat findITerm X] connect $ready_far
    [$nand findITerm A] connect $valid_net
    [$nand findITerm B] connect $ready_far
    [$nand findITerm Y] connect $accept_low
    [$invert findITerm A] connect $accept_low
    [$invert findITerm Y] connect $accept
    $valid_pin disconnect
    $valid_pin connect $accept

    foreach net [list $valid_net $ready_net $ready_far $accept_low $accept] {
        dict set touched $net 1
    }
    lappend used [list $link $nand $invert $repeat]
    puts [format "Link %d: %s (%s) at %.1f %.1f um and %s (%s) at %.1f %.1f um, %.1f um from %s" \
        $link [$nand getName] [[$nand getMaster] getName] \
        [expr {double($nand_x) / $dbu}] [expr {double($nand_y) / $dbu}] \
        [$invert getName] [[$invert getMaster] getName] \
        [expr {double([lindex [spare_centre $invert] 0]) / $dbu}] \
        [expr {double([lindex [spare_centre $invert] 1]) / $dbu}] \
        [expr {double(abs($nand_x - $x) + abs($nand_y - $y)) / $dbu}] [$enable_cell getName]]
    puts [format "Link %d: %s (%s) %.1f um from %s" $link [$repeat getName] [[$repeat getMaster] getName] \
        [expr {double(abs([lindex [spare_centre $repeat] 0] - $ready_x) + abs([lindex [spare_centre $repeat] 1] - $ready_y)) / $dbu}] \
        [$ready_reg getName]]
}

# --------------------------------------------------------------------------
# Route of the changed nets
# --------------------------------------------------------------------------
# Every changed net is routed whole again, since a kept wire would end on
# a pin that the net no longer has. No cell moves and no filler is taken
# out, so the base layers stay as they were.
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets changed: [dict size $touched]"

# The clock lines of the double-width rule are routed whole again from
# their guides, as in release 2.0's own ECO rounds. The detailed router
# reads a kept line at single width: kept with the rule (X1), it rerouted
# every line on its own and left one over the antenna ratio; kept with
# the rule lifted (X2, X3) or its spacing set to the LEF's (X4, X5), it
# routed new wires 0.21 um from the edge of a 0.2 um line that is 0.4 um
# wide, and sign-off failed 20 Metal5 spacings.
set rerouted_lines {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted_lines [$net getName]
}
puts "Clock lines routed again: [llength $rerouted_lines]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt


proc route_eco {} {
    global reports
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $reports/eco_antennas.txt
}

# Nets that the antenna report marks violated
proc antenna_nets {report} {
    set names {}
    set handle [open $report r]
    set net ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {$net ne "" && [string match *VIOLATED* $line] && $net ni $names} {
            lappend names $net
        }
    }
    close $handle
    return $names
}

route_eco

# A new antenna violation is mended by a change of layer only, since a
# diode would be a new cell. The violating net's wire is destroyed, so
# that the router follows the jumpered guide.
for {set round 1} {$round <= $::env(ANTENNA_ROUTES) && [ant::antenna_violation_count] > 0} {incr round} {
    set violators [antenna_nets $reports/eco_antennas.txt]
    puts "Antenna round $round: [join $violators]"
    repair_antennas -jumper_only -iterations 1
    foreach name $violators {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $net 1
    }
    route_eco
}

puts "Detailed route violations: [drt::detailed_route_num_drvs]"
puts "Antenna violations: [ant::antenna_violation_count]"

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------
set handle [open $::env(BUILD_DIR)/spares_used.txt w]
foreach entry $used {
    lassign $entry link nand invert repeat
    foreach inst [list $nand $invert $repeat] {
        lassign [spare_centre $inst] cx cy
        puts $handle [format "%-26s %-16s %9.2f %7.2f link %d" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $link]
    }
}
close $handle

set handle [open $::env(BUILD_DIR)/nets_changed.txt w]
foreach net [lsort [lmap net [dict keys $touched] {$net getName}]] {
    puts $handle "$net changed"
}
foreach name [lsort $rerouted_lines] {
    puts $handle "$name rerouted"
}
close $handle

puts "Spares left: [join [lmap kind {inv nand2 nor2 aoi21 aoi22 mux2 buf flop} {format "%s %d" $kind [llength [spare_free $kind]]}] ", "]"
write_db $::env(BUILD_DIR)/eco.odb
puts "Metal-only ECO: [expr {3 * [llength $used]}] spares used, 0 cells added, [dict size $touched] nets changed, [llength $rerouted_lines] clock lines routed again"
