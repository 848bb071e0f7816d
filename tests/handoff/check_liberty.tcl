# ==========================================================================
# check_liberty.tcl
# Read back one Liberty view of tsf in a small top
# ==========================================================================

set view $::env(CHECK_VIEW)
if {![regexp {tsf_(func|shift)_(slow|typical|fast)\.lib$} $view -> mode corner]} {
    error "cannot tell mode and corner from $view"
}

# --------------------------------------------------------------------------
# View and kit cells of the same corner
# --------------------------------------------------------------------------
read_liberty $::env(CHECK_CELL_LIB)
read_liberty $view

set cells [get_lib_cells -quiet tsf_${mode}_$corner/tsf]
if {[llength $cells] != 1} {
    puts "FAIL $view holds no cell tsf in library tsf_${mode}_$corner"
    exit 1
}
set ports [get_lib_pins -quiet tsf_${mode}_$corner/tsf/*]
puts "Liberty view $view: cell tsf with [llength $ports] ports"

# --------------------------------------------------------------------------
# Small top
# --------------------------------------------------------------------------
read_verilog tests/cases/handoff_top.v
link_design handoff_top
create_clock -name clk -period 7.142 [get_ports clk]
set_propagated_clock [all_clocks]

# One input arc and one output arc of the mode, each with a setup and a
# hold check.
if {$mode eq "func"} {
    set into u_tsf/link0_valid
    set from u_tsf/link0_ready
} else {
    set into {u_tsf/scan_in[0]}
    set from {u_tsf/scan_out[0]}
}
set failures 0
foreach pin [list $into $from] {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -through [get_pins $pin]]
        if {[llength $paths] == 0} {
            puts "FAIL no $delay path through $pin"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        puts [format "%s path through %s: slack %.3f ns" $delay $pin [get_property $path slack]]
    }
}
if {$failures > 0} {
    exit 1
}
puts "PASS liberty $view"
