# ==========================================================================
# clock_report.tcl
# Clock insertion delay and skew of clk at one corner
# ==========================================================================

# One corner a session, so that every arrival belongs to that corner
set corner $::env(CLOCK_CORNER)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

read_db $::env(CLOCK_DB)
switch $corner {
    slow    { set libraries [concat $::env(SLOW_LIB) $::env(MACRO_SLOW)] }
    typical { set libraries [concat $::env(TYP_LIB) $::env(MACRO_TYP)] }
    fast    { set libraries [concat $::env(FAST_LIB) $::env(MACRO_FAST)] }
    default { error "unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}

set ::clock_tree_built 1
read_sdc flow/sdc/tsf_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scripts/layer_rc.tcl

# Extracted parasitics where they exist, else the placement estimate
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef [format $::env(CLOCK_SPEF) $corner]
} else {
    source flow/scripts/clock_split.tcl
    set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
    estimate_clock_parasitics
}

set block [ord::get_db_block]
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max      $::env(CLOCK_SKEW_MAX)

# --------------------------------------------------------------------------
# Branch of every clock pin
# --------------------------------------------------------------------------
# Each pin is traced up through buffers and gates to the root gate of its
# region; pins reached without one are on the ungated branch.
proc branch_of {iterm} {
    global branch_of_net
    set net [$iterm getNet]
    set path {}
    set branch ungated
    while {$net ne "NULL"} {
        if {[info exists branch_of_net($net)]} {
            set branch $branch_of_net($net)
            break
        }
        lappend path $net
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match "u_gate_*.u_gate" [$driver getName]]} {
            regexp {^u_gate_([a-z]+)} [$driver getName] -> branch
            break
        }
        set input [expr {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    foreach visited $path {
        set branch_of_net($visited) $branch
    }
    return $branch
}

# --------------------------------------------------------------------------
# Latency of every register and macro clock pin, by corner
# --------------------------------------------------------------------------
report_worst_slack -max > /dev/null
array unset latency
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm   [sta::sta_to_db_pin $pin]
    set kind    [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    lappend latency($kind) $arrival
    lappend latency($kind,[branch_of $iterm]) $arrival
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set report [open $reports/clock_tree_$corner.txt w]
puts $report "Clock clk at the $corner corner, late arrivals from the clk port (ns)"
puts $report [format "%-18s %6s %9s %9s %9s %9s" group pins min mean max spread]
foreach key [lsort [array names latency]] {
    set values [lsort -real $latency($key)]
    set low    [lindex $values 0]
    set high   [lindex $values end]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-18s %6d %9.3f %9.3f %9.3f %9.3f" \
        $key [llength $values] $low $mean $high [expr {$high - $low}]]
}

set values    [lsort -real $latency(register)]
set insertion [lindex $values end]
set skew      [expr {$insertion - [lindex $values 0]}]
set verdict   [expr {$insertion <= $insertion_max && $skew <= $skew_max ? "met" : "MISSED"}]
set summary   [format "Clock clk at %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d registers, %s" \
    $corner $insertion $insertion_max $skew $skew_max [llength $values] $verdict]
puts $report ""
puts $report $summary
close $report
puts $summary

if {$verdict ne "met"} {
    error "clock tree misses its targets at the $corner corner; see $reports/clock_tree_$corner.txt"
}
