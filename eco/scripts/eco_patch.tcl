# ==========================================================================
# eco_patch.tcl
# Functional ECO: copies the patched cones into the routed database
# ==========================================================================

read_db $::env(ECO_START)/final.odb
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
source eco/scripts/eco_procs.tcl
source $::env(BUILD_DIR)/cones.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START)/final_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
read_wire_model
set_dont_use $::env(DONT_USE)

puts "Before the functional ECO"
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------
# Fillers are not cells of the design: they are taken out here and put
# back around the new cells before the route.
remove_fillers
set before [eco_placements]

global_route -start_incremental

# --------------------------------------------------------------------------
# New cells and nets
# --------------------------------------------------------------------------
set cells {}
set nets {}
foreach entry $::eco_cells {
    lassign $entry name master kind connections beside
    set inst_name [eco_cell_name $name $kind]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: cell $inst_name ($master) could not be created"
    }
    dict set cells $name [list $inst $kind $connections $beside]
    foreach {pin reference} $connections {
        if {[lindex $reference 0] eq "net" && ![dict exists $nets [lindex $reference 1]]} {
            set net [odb::dbNet_create $block [eco_net_name [lindex $reference 1]]]
            $net setSigType SIGNAL
            dict set nets [lindex $reference 1] $net
        }
    }
}
puts "ECO cells created: [dict size $cells], nets created: [dict size $nets]"

# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------
# A new register goes beside the start register on its clock branch that
# endpoints.txt names, so that its clock leaf is at hand. Each new gate
# starts at the mean of what it connects to: a register where it reads one,
# and for an input port the loads that the port already reaches inside the
# core, not its pin. Twenty rounds of averaging settle the gates between
# those anchors.
set places [eco_initial_places $cells $nets]

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------
# A register output or an input port is taken from the net of its buffer
# tree that lies nearest the new cell and has a load to spare under the
# fanout limit of 8. A port's own net is never taken, so that it keeps
# meeting only its buffer.
set ::eco_rewired {}
dict for {name record} $cells {
    lassign $record inst kind connections
    lassign [dict get $places $name] x y
    foreach {pin reference} $connections {
        set net [eco_reference_net $reference $nets $x $y $pin]
        eco_connect $inst $pin $net
    }
}

# The changed registers take their new cone, and their clock where it
# changed.
set removed {}
foreach entry $::eco_endpoints {
    lassign $entry register pin reference
    set inst [$block findInst [eco_db_name $register]]
    if {$inst eq "NULL"} {
        error "ECO: register $register is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$pin eq "CLK"} {
        if {[eco_in_tree $old_net [eco_clock_tree]]} {
            puts "ECO: $register stays on [$old_net getName]"
            continue
        }
    }
    set net [eco_reference_net $reference $nets $x $y]
    $iterm disconnect
    eco_connect $inst $pin $net
    lappend ::eco_rewired [$old_net getName] [$net getName]
    puts "ECO: $register/$pin moved from [$old_net getName] to [$net getName]"
    set removed [concat $removed [eco_sweep $old_net]]
}
puts "ECO cells removed: [llength $removed]"
set handle [open $::env(BUILD_DIR)/reports/eco_removed.txt w]
foreach name $removed {
    puts $handle $name
}
close $handle

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
dict for {name record} $cells {
    lassign [dict get $places $name] x y
    set inst [lindex $record 0]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
eco_legalize $before
eco_report_moves $before

# --------------------------------------------------------------------------
# Design rules of the new nets
# --------------------------------------------------------------------------
# The cones reach from the link ports and skid registers to the window
# sequencer, up to 2.5 mm apart. Their nets are buffered and their gates
# sized on placement estimates, with every start cell and start net kept
# from the repair. The start nets then take their extracted parasitics
# again, so that only the new nets are estimated.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START)/final_$corner.spef
}
eco_keep_start $before $nets
repair_design_rules "of the new nets"
eco_release_start
eco_legalize $before
eco_report_moves $before

# --------------------------------------------------------------------------
# Hold and setup of the new endpoints
# --------------------------------------------------------------------------
# Delay cells go in front of an endpoint pin under the hold margin, one at
# a time, while its setup keeps the setup margin.
set endpoints [eco_endpoint_pins $cells]
set delays [eco_fix_hold $endpoints $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_DELAY_CELL)]
puts "ECO delay cells: [llength $delays]"
if {[llength $delays]} {
    eco_legalize $before
    eco_report_moves $before
}
eco_report_new_paths $endpoints

# --------------------------------------------------------------------------
# Route of the changed nets
# --------------------------------------------------------------------------
lassign [eco_destroy_changed_wires $before] added rerouted
puts "Functional ECO: $added cells added, [llength $removed] removed, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
route_changed eco
write_db $::env(BUILD_DIR)/eco.odb
puts "Functional ECO finished"
