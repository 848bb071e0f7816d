# ==========================================================================
# write_netlist.tcl
# Scan netlist of a placed database for simulation
# ==========================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
