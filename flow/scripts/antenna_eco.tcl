# ==========================================================================
# antenna_eco.tcl
# Antenna stage: a diode beside each gate that the strict antenna check
# marks, and the design rule repair of the nets that diodes load, on the
# routed database of the clock round
# ==========================================================================
# The strict check (antenna_strict.py) marks gates that check_antennas
# passes: gates of nets whose router diodes join them only through a
# higher metal, and gates of input ports. Each marked standard cell gets
# one sg13g2_antennanp beside it on each of its signal inputs, since the
# marker names a gate and not the input whose poly it is, legalized
# with every other cell locked, and the touched nets are routed again
# with the ECO rounds' procedures (eco_common.tcl), including their rounds
# of check_antennas. A marker inside a hardened block is listed and left
# alone, since the gate behind it cannot be told from the marker.
# Sign-off's electrical check leaves antenna diodes out of the fanout
# limit of 8.
#
# The ECO rounds place their SRAM and input port diodes after their last
# design rule repair, and repair_design leaves an SRAM input over its
# Liberty slew limit: in run C67b the address pin A_ADDR[1] of queue bank
# 2, on a net that a buf_2 drives from about 380 um away, read 0.623 ns
# against 0.5952 ns at slow. This stage therefore times the clock round's
# database on its extraction, adds the marked gates' diodes, sizes up the
# driver of each SRAM input within 10 % of that limit, and repairs design
# rules. It leaves setup and hold alone: a sizing repair of setup here
# read +0.18 ns on its estimates and -0.04 ns once routed (the link gate
# of link3_valid, from +0.02 ns), since the resized port gate's net was
# rerouted longer. Diodes at SRAM pins and port gates that the repairs
# leave missing go in last.
#
# ANTENNA_ECO_INPUT   name of the routed database in BUILD_DIR, whose
#                     extraction (eco_extract.tcl) lies beside it
# ANTENNA_ECO_OUTPUT  name of the database written to BUILD_DIR
# ANTENNA_MARKERS     the strict check's summary.txt
set input  $::env(ANTENNA_ECO_INPUT)
set output $::env(ANTENNA_ECO_OUTPUT)
read_db $::env(BUILD_DIR)/$input.odb
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/macro_diodes.tcl
source flow/scripts/port_diodes.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The parasitics go in ahead of the constraints, as in the ECO rounds,
# since the port budgets take their reference register from the clock
# arrivals at the moment the constraints are read.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/${input}_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
read_wire_model
set_dont_use $::env(DONT_USE)
puts "Before the antenna stage"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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

# Inputs of hardened blocks over a slew bar, 10 % under the SRAMs'
# Liberty limit of 0.5952 ns at slow: each driver is sized up one step.
# A pin whose driver has no larger size, or is fixed, is listed and left.
proc mend_macro_pin_slew {bar} {
    set block [ord::get_db_block]
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            dict set masters [$master getName] 1
        }
    }
    set sized 0
    set left 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $pin_name] slew_max]
            if {$slew <= $bar} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            set larger ""
            if {$driver ne "" && ![[$driver getMaster] isBlock] && ![$driver isDoNotTouch]} {
                set master [[$driver getMaster] getName]
                if {[regexp {^(.*)_(\d+)$} $master -> kind size]} {
                    foreach step {2 4 8 16} {
                        set candidate ${kind}_$step
                        if {$step > $size && [dict exists $masters $candidate] && $candidate ni $::env(DONT_USE)} {
                            set larger $candidate
                            break
                        }
                    }
                }
            }
            if {$larger eq ""} {
                puts [format "Macro pin %s: %.3f ns, driver left as it is" $pin_name $slew]
                incr left
                continue
            }
            puts [format "Macro pin %s: %.3f ns, %s from %s to %s" $pin_name $slew [$driver getName] $master $larger]
            replace_cell [get_cells [$driver getName]] $larger
            incr sized
        }
    }
    puts [format "Macro pins over %.3f ns of slew: %d drivers sized up, %d left" $bar $sized $left]
}

# The marked cells are found on the database as read, before any repair
# adds or moves a cell.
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
    dict set cells [$inst getName] 1
}

# --------------------------------------------------------------------------
# Repairs on the extraction
# --------------------------------------------------------------------------
# Each net that the stage has not touched is timed on its extracted
# parasitics.
remove_fillers
set before [placements]
global_route -start_incremental

# The diodes go in ahead of the repairs, which then count their load.
set added 0
foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "antenna_eco: no cell $name"
    }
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

mend_macro_pin_slew [expr {0.9 * 0.5952}]
repair_design_rules "of the antenna stage"
strengthen_new_buffers $before
mend_slow_nets 0.66

# The repairs above may have buffered a net between an SRAM pin or an
# input port's gate and its diode.
protect_macro_pins
protect_port_gates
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
