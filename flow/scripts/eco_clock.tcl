# ==========================================================================
# eco_clock.tcl
# Last ECO round: clock pin slew and useful skew
# ==========================================================================

# The three rounds of eco.tcl leave the clock tree as it was built, and
# sign-off of their result (run SO7) still found two register clock pins at
# 190 ps of slew at typical and one setup endpoint 0.04 ns short, which
# the flow reads 0.22 ns better. This round mends those clock nets and
# delays the clock of such endpoints where the register has time to spare.
read_db $::env(BUILD_DIR)/eco3.odb
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/clock_split.tcl
source flow/scripts/macro_diodes.tcl
source flow/scripts/port_diodes.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco3_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
read_wire_model
set_dont_use $::env(DONT_USE)

puts "Before the clock round"
report_worst_slack -max
report_worst_slack -min

remove_fillers
set before [placements]
global_route -start_incremental

# --------------------------------------------------------------------------
# Clock pin slew
# --------------------------------------------------------------------------
# Sign-off holds register clock pins to 150 ps at typical. 0.216 ns at
# slow in the flow was 0.240 ns at slow and 190 ps at typical at sign-off
# (run SO7), so 150 ps at typical is about 0.17 ns here.
set slew_bar 0.17
set scene [sta::find_scene slow]
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set worst 0.0
    foreach load [clock_net_loads $net] {
        set iterm [lindex $load 2]
        if {![string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_bar} {
        set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e12}]
        lappend slow_nets [list $net $load]
        puts [format "Clock net %s: %.3f ns at its pins, %.3f pF on %s" [$net getName] $worst $load \
            [[$driver getMaster] getName]]
    }
}
set mended [mend_clock_nets $slow_nets $::env(ECO_CLOCK_MAX_CAP) sg13g2_buf_16]
puts "Clock nets over the pin slew: [llength $slow_nets], $mended buffers added or resized"

# --------------------------------------------------------------------------
# Useful skew
# --------------------------------------------------------------------------
# A register whose setup slack stays under the ECO margin gets a buffer in
# front of its clock pin, when the paths that it launches keep more than a
# nanosecond and its hold slack covers the buffer's delay at fast. The
# hold repair below mends whatever the later edge costs.
# The path ends are read before any slack is asked for, since a query
# updates the timing and leaves the path ends dangling.
# A register is skewed only while its clock stays within the latest
# register arrival with the buffer added, so that the spread that the
# clock report holds to 0.6 ns does not grow. In CK17 a buffer took a
# crossing register 0.05 ns past the latest one (2.821 ns at slow), and
# the skew read 0.624 ns.
set skew_delay 0.17
set latest 0.0
foreach clock_pin [all_registers -clock clk -clock_pins] {
    set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
}
puts [format "Latest register clock arrival: %.3f ns" $latest]
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SETUP_MARGIN)] {
    lappend ends [$path_end pin]
}
set skewed {}
foreach pin $ends {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set name [$inst getName]
    set launched [get_property [get_pins $name/Q] slack_max]
    set hold [get_property $pin slack_min]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    puts [format "Setup endpoint %s: %.3f ns, launched paths %.3f ns, hold %.3f ns, clock %.3f ns" [get_full_name $pin] \
        [get_property $pin slack_max] $launched $hold $arrival]
    if {$launched > 1.0 && $hold > 0.15 && $arrival + $skew_delay <= $latest} {
        lappend skewed $inst
    }
}
set index 0
foreach inst $skewed {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] clk_skew$index]
    set skew_net [odb::dbNet_create $block clk_skew_net$index]
    $skew_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $skew_net
    $clock_pin disconnect
    $clock_pin connect $skew_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "Registers skewed: [llength $skewed]"

# --------------------------------------------------------------------------
# Repair and route
# --------------------------------------------------------------------------
set test_pins [get_ports {scan_en test_mode}]
repair_design_rules "ahead of the timing repair of the clock round"

# A long net that repair_design reports but leaves over its capacitance
# gets one buffer halfway between its driver and the centre of its loads.
# Such a net read 304.7 fF against 300 fF at sign-off, 1.2 mm along the
# channel below queue row B, after four rounds of the repair.
set cap_bar 0.27
set dbu     [$block getDefUnits]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} continue
    set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e12}]
    if {$load <= $cap_bar} continue
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set count [llength $loads]
    set location [list [expr {($driver_x + $x / $count) / 2.0 / $dbu}] [expr {($driver_y + $y / $count) / 2.0 / $dbu}]]
    puts [format "Net %s: %.3f pF on %s, split at %.1f %.1f um" [$net getName] $load \
        [[[$driver getInst] getMaster] getName] {*}$location]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins -location $location \
        -buffer_name cap_split -net_name cap_split_net
    incr split
}
puts "Nets split for capacitance: $split"

set port_cells [get_cells -quiet {port_buffer* port_group*}]
set_dont_touch $port_cells
eco_repair "setup" repair_timing -setup -skip_buffering -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_touch $port_cells
constrain_control_chain_input
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
eco_repair "hold" repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 $scan_enable

repair_design_rules "after the timing repair of the clock round"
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
puts "Clock round: $added cells added, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

route_changed eco
report_macro_diodes $reports/eco_macro_diodes.txt
write_db $::env(BUILD_DIR)/eco.odb
puts "Clock round finished"
