# ==========================================================================
# antenna_eco.tcl
# A diode beside each gate that the strict antenna check marks, on a
# routed database, and the incremental route of its nets
# ==========================================================================
# The strict check (antenna_strict.py) marks gates that check_antennas
# passes: gates of nets whose router diodes join them only through a
# higher metal, and gates of input ports. Each marked standard cell gets
# one sg13g2_antennanp beside it on each of its signal inputs, since the
# marker names a gate and not the input whose poly it is, legalized
# with every other cell locked, and the touched nets are routed again
# with the ECO rounds' procedures (eco_common.tcl), including their rounds
# of check_antennas. A marker inside a hardened block is listed and left
# alone, since the gate behind it cannot be told from the marker. A diode
# counts as a load against the fanout limit of 8, which this stage does
# not check: a design rule repair has to follow it.
#
# ANTENNA_ECO_INPUT   routed database to read
# ANTENNA_ECO_OUTPUT  name of the database written to BUILD_DIR
# ANTENNA_MARKERS     the strict check's summary.txt
set output $::env(ANTENNA_ECO_OUTPUT)
read_db $::env(ANTENNA_ECO_INPUT)
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/macro_diodes.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Markers
# --------------------------------------------------------------------------
set handle [open $::env(ANTENNA_MARKERS)]
set text [read $handle]
close $handle
if {![regexp {(\d+) markers of the strict antenna deck} $text -> count]} {
    error "antenna_eco: $::env(ANTENNA_MARKERS) is not a summary of the strict check"
}
set points {}
foreach line [split $text "\n"] {
    if {![string match "  Ant.*: gate at *" $line]} continue
    if {![regexp {gate at \((-?[\d.]+), (-?[\d.]+)\) um} $line -> x y]} {
        error "antenna_eco: unparsed marker line: $line"
    }
    dict set points [list [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]] 1
}
set read_markers [llength [regexp -all -inline -line {^  Ant\.[^:]*: gate at } $text]]
if {$read_markers != $count} {
    error "antenna_eco: the summary counts $count markers and lists $read_markers"
}
puts "Strict markers: $count, at [dict size $points] gate positions"

proc cell_at {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill* $master] || $master eq $::env(ANTENNA_DIODE)} continue
        return $inst
    }
    return ""
}

# --------------------------------------------------------------------------
# Diodes
# --------------------------------------------------------------------------
remove_fillers
set before [placements]
global_route -start_incremental

set cells {}
set unmapped 0
foreach point [dict keys $points] {
    set inst [cell_at {*}$point]
    if {$inst eq ""} {
        puts [format "  no cell at (%.2f, %.2f) um" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
        incr unmapped
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        puts "  marker inside [$inst getName], left alone"
        incr unmapped
        continue
    }
    dict set cells $inst 1
}
set added 0
foreach inst [dict keys $cells] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        macro_new_diode $net [macro_inst_centre $inst]
        incr added
        puts "  diode beside [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
}
puts "Marked cells: [dict size $cells], $added diodes added, $unmapped markers not on a standard cell"
connect_supplies
legalize_changed $before
lassign [destroy_touched_wires $before] new rerouted
puts "Antenna ECO: $new cells added, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# --------------------------------------------------------------------------
# Incremental detailed route
# --------------------------------------------------------------------------
route_changed $output
report_macro_diodes $reports/${output}_macro_diodes.txt
write_db $::env(BUILD_DIR)/$output.odb
puts "Antenna ECO finished"
