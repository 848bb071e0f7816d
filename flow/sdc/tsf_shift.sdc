# ==========================================================================
# tsf_shift.sdc
# Scan shift mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks, both from the tester
# --------------------------------------------------------------------------
set core_period  7.142
set shift_period 40.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation, 5 %
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Test pins, held in shift
# --------------------------------------------------------------------------
# Every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Clock gates pass the clock and reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------
# Derived from the core period in the specification, section 13.4, and
# kept in shift mode too, because both modes time the same nets.
set_max_fanout      8    [current_design]
set_max_capacitance 0.30 [current_design]
set_max_transition  0.70 [current_design]
set_max_transition  -clock_path 0.25 [all_clocks]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# clk: every port of the core clock, 18 ns each way
# --------------------------------------------------------------------------
# The last scan chain holds the control clock's registers, so its pins
# are timed on cfg_clk below.
set core_outside [at_mean_arrival clk]

set core_inputs  [get_ports {link*_valid link*_data[*] seg_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {link*_ready seg_valid seg_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 18.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 18.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# --------------------------------------------------------------------------
# cfg_clk: control port and the last scan chain, 18 ns each way
# --------------------------------------------------------------------------
set control_outside [at_mean_arrival cfg_clk]

set control_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay  {*}$control_outside -max 18.0 $control_inputs
set_input_delay  {*}$control_outside -min 0.0  $control_inputs
set_output_delay {*}$control_outside -max 18.0 $control_outputs
set_output_delay {*}$control_outside -min 0.0  $control_outputs

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
set reset_ports [get_ports {rst_n cfg_rst_n}]

# The tester holds both resets inactive in shift. In test mode they reach
# every register directly, so one core period bounds the path as in
# functional mode.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# The tester changes a reset only with the clocks stopped, so there is no
# hold check.
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# --------------------------------------------------------------------------
# The two tester clocks are kept asynchronous, as in functional mode, and
# no scan chain crosses between them.

# Core to control: bounded by one core period, without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# Core to control: no chain crosses, so no hold check is needed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Control to core: bounded by one core period, without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Control to core: no chain crosses, so no hold check is needed.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
