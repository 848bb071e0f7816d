# ==========================================================================
# final.tcl
# Extraction, final timing and hand-off views of tsf
# ==========================================================================

read_db $::env(BUILD_DIR)/antenna.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# The views are written ahead of extraction, which drops the router's
# patches from the database.
write_db      $::env(BUILD_DIR)/final.odb
write_def     $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/final.lef

# --------------------------------------------------------------------------
# Extraction, one process corner for each timing corner
# --------------------------------------------------------------------------
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
write_corner_spefs $::env(BUILD_DIR)/final
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}

# The constraints are read once the parasitics are, since the port budgets
# take their reference register from the clock arrivals at that moment.
# Read ahead of the parasitics, they took it from unloaded wires, and the
# port paths were timed from a register 0.14 ns from the mean at fast.
set ::clock_tree_built 1
read_flow_constraints

# --------------------------------------------------------------------------
# Final timing
# --------------------------------------------------------------------------
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/final_timing.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_design_area
puts "Final stage finished"
