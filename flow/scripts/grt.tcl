# ==========================================================================
# grt.tcl
# Global routing, antenna repair and routed timing estimate
# ==========================================================================

read_db $::env(BUILD_DIR)/cts.odb
source flow/scripts/load.tcl
source flow/scripts/clock_split.tcl
set ::clock_tree_built 1
read_flow_constraints
read_wire_model
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
mark_clock_nets

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
# TopMetal2 carries only power. Clock nets keep to Metal4 and above, as
# the tree was built for. Metal2 and Metal3 are derated for the pin
# access of the dense channel, as in placement.
set_routing_layers -signal Metal2-TopMetal1 -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment Metal5    $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment TopMetal1 $::env(TOP_LAYER_ADJUSTMENT)

# The tree builder gives its nets double spacing. Where the clock keeps
# to the upper layers, that spacing is dropped, because it left the
# centre band congested on Metal5 around the root.
if {$::env(CLOCK_NDR) eq "none"} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}

# Long clock lines, the trunk and the lines from the root to the nodes
# and taps, run on Metal4 and Metal5 at 0.2 um, whose sheet resistance
# and vias gave 0.69 ohm per um on CK7's extraction. On a 1.2 mm node
# line that made 0.13 ns of wire delay and 0.28 ns of slew at the tap,
# and the latest registers of CK8 arrived at 3.142 ns before the ECO.
# Lines whose pins span CLOCK_LINE_SPAN um or more get a rule of double
# width (0.4 um, over the spacing table's 0.39 um row, so 0.24 um apart)
# on Metal4 and Metal5, which halves their resistance for about 2 % more
# capacitance. The budget of the specification (section 16.2) counted
# 0.245 against 0.29 to 0.32 ns per mm of a repeated Metal5 line for such
# a rule (R28).
proc clock_line_span {net} {
    set xs {}
    set ys {}
    foreach load [clock_net_loads $net] {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![llength $xs]} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$driver getLocation] x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
if {$::env(CLOCK_LINE_SPAN) > 0} {
    create_ndr -name clock_line -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.24 Metal5 0.24}
    set lines 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[clock_line_span $net] < $::env(CLOCK_LINE_SPAN)} continue
        assign_ndr -ndr clock_line -net [$net getName]
        incr lines
    }
    puts "Clock lines given the double-width rule: $lines"
}

# --------------------------------------------------------------------------
# Clock fanout
# --------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets. Any clock net that the
# repairs after the tree left over it is split into groups of nearby
# loads behind buffers (clock_split.tcl). Halving such a net, as before,
# left 16 and 17 loads on a side (run SO5).
set split [split_clock_fanouts 8 sg13g2_buf_8]
puts "Clock nets split for fanout: $split buffers"
detailed_placement

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, so detailed
# routing never starts from a congested guide.
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------------
# Hold is repaired here at both corners, because the routed clock wires
# move the arrivals at the macros and lanes from the placement estimate.
# scan_en is left free during hold repair so that the shift paths are
# repaired too. Each repair is followed by legalization and a reroute of
# the nets that moved.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 $test_pins
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS)
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 $scan_enable
# A diode beside each SRAM input and beside each gate that an SRAM drives
# (macro_diodes.tcl), placed once the repairs are done and routed with
# them. Added before the first global route, the diodes' wire gave the
# repairs 35 more slew and 22 more capacitance violations, and the
# estimate after them read -0.87 ns (TNS -5.49) against -0.33 ns (-2.48)
# without diodes, on a path in the queue crossbar that no SRAM net joins
# (trials A1 and A0 on one tree). The clock split above leaves every
# SRAM clock net with room for its diodes in this design (it split none
# with the diodes in, in A1).
source flow/scripts/macro_diodes.tcl
protect_macro_pins
connect_supplies
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ROUNDS)
check_placement -verbose
connect_supplies
check_antennas -report_file $reports/grt_antennas.txt
report_macro_diodes $reports/grt_macro_diodes.txt

write_db $::env(BUILD_DIR)/grt.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_design_area

# Clock arrivals on the routed estimate, slow corner
set arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    get_property $pin arrival_max_rise
}]]
puts [format "Register clock arrivals, global route estimate: %.3f to %.3f ns" \
    [lindex $arrivals 0] [lindex $arrivals end]]

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/grt_timing.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
puts "Global routing stage finished"
