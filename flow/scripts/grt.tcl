# ==========================================================================
# grt.tcl
# Global routing, antenna repair and routed timing estimate
# ==========================================================================

read_db $::env(BUILD_DIR)/cts.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_flow_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
# TopMetal2 carries only power. Metal2 and Metal3 are derated for the
# pin access of the dense channel, as in placement.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# Without -allow_congestion the router stops on overflow, so detailed
# routing never starts from a congested guide.
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ROUNDS)
check_placement -verbose
connect_supplies
check_antennas -report_file $reports/grt_antennas.txt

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
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/grt_timing.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
puts "Global routing stage finished"
