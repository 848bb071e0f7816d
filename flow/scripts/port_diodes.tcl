# ==========================================================================
# port_diodes.tcl
# A diode beside each gate that an input port of the block drives
# ==========================================================================
# In the block's GDS an input port's net has no driver: the chip's driver
# joins it at the pin only once the chip's own wiring is made. A gate on
# such a net is unprotected while every layer of the block's route to it
# is etched, and the strict antenna check (antenna_strict.py) read the
# link data isolation gates at a cumulative ratio of 221 to 247 on
# TopMetal1 in C67's routed database, where check_antennas had passed
# them. Each gate that an input port drives therefore gets an
# sg13g2_antennanp of its own beside it, like the gates that an SRAM
# drives (macro_diodes.tcl, which this file needs). The ECO rounds call
# it, after their repairs.

# Adds the missing diodes; returns {gates added}
proc protect_port_gates {} {
    set block [ord::get_db_block]
    set reach [macro_diode_dbu $::macro_gate_reach]
    set gates 0
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getName] eq $::env(ANTENNA_DIODE)} continue
            incr gates
            set gate [macro_inst_centre $inst]
            if {[macro_has_diode_within $net $gate $reach]} continue
            macro_new_diode $net $gate
            incr added
        }
    }
    puts "Input port gates: $gates, $added diodes added"
    return [list $gates $added]
}
