# ==========================================================================
# load.tcl
# Corners, wire models and constraint reading for every stage
# ==========================================================================

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(NUM_THREADS)

# --------------------------------------------------------------------------
# Corners: slow for setup, fast for hold
# --------------------------------------------------------------------------
define_corners slow fast

read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST) {
    read_liberty -corner fast $lib
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Every warning while the constraints are read is an error, so that a
# name that matches nothing stops the flow.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_saved
    proc ::sta::sta_warn {id message} {
        utl::error STA $id "constraints: $message"
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_saved ::sta::sta_warn
    if {$failed} {
        error $message
    }
}

# Placement is timed in functional mode, as signed off. The shift paths
# between registers are timed in the shift mode's constraints, which the
# stages that repair hold read as well.
proc read_flow_constraints {} {
    read_constraints flow/sdc/tsf_func.sdc
}

# Every supply pin on a supply net
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}
