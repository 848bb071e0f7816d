# ==========================================================================
# write_estimate.tcl
# Netlist and estimated parasitics of a clock-tree database
# ==========================================================================

read_db $::env(POWER_DB)

# Typical corner, as in the power analysis
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(TYP_LIB)
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# Clock wires are priced on their own layers, as in the tree stage.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)

write_verilog $::env(POWER_NETLIST)
source flow/scripts/clock_split.tcl
mark_clock_nets
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
