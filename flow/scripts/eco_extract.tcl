# ==========================================================================
# eco_extract.tcl
# Extraction of the routed database for the ECO
# ==========================================================================

# Extraction drops the router's patches from the database, so it runs in
# a session of its own and only its SPEF is kept.
# ECO_INPUT names the database of the round: route, then eco1.
read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source flow/scripts/load.tcl
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$::env(ECO_INPUT).spef

write_corner_spefs $::env(BUILD_DIR)/$::env(ECO_INPUT)
puts "Database $::env(ECO_INPUT) extracted"
