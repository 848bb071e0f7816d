# ==========================================================================
# eco.tcl
# Timing ECO on the routed database
# ==========================================================================

read_db $::env(BUILD_DIR)/route.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_flow_constraints
read_wire_model
set_dont_use $::env(DONT_USE)
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/route.spef
}
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Repair on extracted parasitics
# --------------------------------------------------------------------------
# Every cell that the repair leaves as it was is locked during
# legalization, so that only the cells that it adds or resizes move.
proc placements {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result $inst [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $result
}
remove_fillers
set before [placements]

global_route -start_incremental
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 $scan_enable

set locked {}
dict for {inst place} [placements] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq $place && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires whose pins moved or changed are rerouted whole. Keeping them gave
# the router wires that end off their pin (DRT-1010, run E1).
set touched {}
set after [placements]
dict for {inst place} $after {
    if {[dict exists $before $inst] && [dict get $before $inst] eq $place} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# --------------------------------------------------------------------------
# Incremental detailed route
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
for {set round 1} {$round <= $::env(ANTENNA_ROUTES) && [ant::antenna_violation_count] > 0} {incr round} {
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1
    filler_placement $::env(FILL_CELLS)
    connect_supplies
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $reports/eco_antennas.txt
}
puts "Detailed route violations: [drt::detailed_route_num_drvs]"
puts "Antenna violations: [ant::antenna_violation_count]"
write_db $::env(BUILD_DIR)/eco.odb
puts "ECO stage finished"
