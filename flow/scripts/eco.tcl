# ==========================================================================
# eco.tcl
# Timing ECO on the routed database
# ==========================================================================

# Three rounds, each on the extraction of the database before it (route,
# eco1, eco2). One round alone left 22 slew misses, a hold miss of 0.01 ns
# and two link ports over the fanout limit (run F8), and two left a hold
# miss of 0.03 ns at fast (run F9): the nets that a round rerouted, the
# clock nets of the drivers that it resized and the diodes that it added
# were timed only on estimates until the next extraction.
set round  $::env(ECO_ROUND)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $::env(BUILD_DIR)/$input.odb
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/clock_split.tcl
source flow/scripts/macro_diodes.tcl
source flow/scripts/port_diodes.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# The parasitics go in ahead of the constraints, since the port budgets
# take their reference register from the clock arrivals at the moment the
# constraints are read. Read the other way round (run E3), the reference
# came from unloaded wires, 0.14 ns early at fast, and the hold repair
# put a 1.05 ns delay cell behind seg_ready that sign-off then failed on
# setup (run SO5).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/${input}_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
read_wire_model
set_dont_use $::env(DONT_USE)

puts "Before ECO round $round"
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Repair on extracted parasitics
# --------------------------------------------------------------------------
# Every cell that the repair leaves as it was is locked during
# legalization, so that only the cells that it adds or resizes move.
remove_fillers
set before [placements]

global_route -start_incremental

# Clock nets over their driver's load on extracted parasitics, mostly the
# last balancing pad of a branch, get the next buffer size where that
# carries the load, and are otherwise split behind buffers. The bar of
# the strongest buffer keeps 10 % from the specification's 0.30 pF, since
# sign-off read 0.326 pF on a net that the flow read at 0.293 pF (run F9).
set heavy [heavy_clock_nets $::env(ECO_CLOCK_MAX_CAP)]
set mended [mend_clock_nets $heavy $::env(ECO_CLOCK_MAX_CAP) sg13g2_buf_16]
puts "Clock nets over their driver's load: [llength $heavy], $mended buffers added or resized"

# Every switching port meets a buffer (specification, section 13.4). An
# input whose net reaches anything but buffers gets one beside its pin, or
# one for each group of eight loads. An output driven by anything but a
# buffer gets one between its driver and its pin. The router's antenna
# diodes are not logic: counted as loads, they gave 98 inputs a second and
# a third buffer in series in the later rounds (runs E8, E9).
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } else {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master ne $::env(ANTENNA_DIODE)} {
                lappend loads $master
            }
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {![llength $loads] || [llength [lsearch -all -inline -not -glob $loads sg13g2_buf_*]] == 0} continue
        set groups [clock_groups [clock_net_loads $net] 8]
        if {[llength $groups] == 1} {
            lappend port_buffers [port_buffer $bterm $net]
        } else {
            foreach group $groups {
                lappend port_buffers [port_group_buffer $net $group sg13g2_buf_4]
            }
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        if {$driver eq "" || [string match sg13g2_buf_* [$driver getName]] || [string match sg13g2_tie* [$driver getName]]} continue
        lappend port_buffers [port_buffer $bterm $net]
    }
}
puts "Port buffers: [llength $port_buffers]"

set test_pins [get_ports {scan_en test_mode}]
repair_design_rules "ahead of the timing repair of round $round"

# The setup repair would take the port buffers out again, so they are kept
# from it. The hold repair must still reach the port nets, where a fixed
# buffer stopped it (RSZ-3009).
# Its buffering moves never succeeded on extracted parasitics (no buffer
# in the four rounds of CK7), and one stopped a round on RSZ-0074 (trial
# T8), so the setup repair resizes and swaps only.
set port_cells [get_cells -quiet {port_buffer* port_group*}]
set_dont_touch $port_cells
eco_repair "setup" repair_timing -setup -skip_buffering -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_touch $port_cells
constrain_control_chain_input
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
eco_repair "hold" repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 $scan_enable

# The delay cells of the hold repair drive whatever their net drove, and
# at sign-off three of them broke the slew bar (run SO5), so the design
# rules are repaired once more.
repair_design_rules "after the timing repair of round $round"
strengthen_new_buffers $before
mend_slow_nets 0.66

# The repairs may have buffered a net between an SRAM pin and its diode
# (macro_diodes.tcl). The gates of the input ports get theirs here
# (port_diodes.tcl).
protect_macro_pins
protect_port_gates
connect_supplies
legalize_changed $before
lassign [destroy_touched_wires $before] added rerouted
puts "ECO round $round: $added cells added, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# --------------------------------------------------------------------------
# Incremental detailed route
# --------------------------------------------------------------------------
route_changed $output
report_macro_diodes $reports/${output}_macro_diodes.txt
write_db $::env(BUILD_DIR)/$output.odb
puts "ECO round $round finished"
