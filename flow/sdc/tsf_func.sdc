# ==========================================================================
# tsf_func.sdc
# Functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
set core_period    7.142
set control_period 40.0

create_clock -name clk     -period $core_period    [get_ports clk]
create_clock -name cfg_clk -period $control_period [get_ports cfg_clk]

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
# Test pins, held in functional mode
# --------------------------------------------------------------------------
# Scan shift is off, so every register takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Clock gates and reset synchronizers work as in the application.
set_case_analysis 0 [get_ports test_mode]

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
# clk: cluster links, south edge
# --------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

set link_inputs  [get_ports -filter "direction == input"  link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_input_delay  {*}$core_outside -max 3.6 $link_inputs
set_input_delay  {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 3.6 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# --------------------------------------------------------------------------
# clk: segment link, north edge
# --------------------------------------------------------------------------
set segment_inputs  [get_ports -filter "direction == input"  seg_*]
set segment_outputs [get_ports -filter "direction == output" seg_*]
set_input_delay  {*}$core_outside -max 2.9 $segment_inputs
set_input_delay  {*}$core_outside -min 0.0 $segment_inputs
set_output_delay {*}$core_outside -max 2.9 $segment_outputs
set_output_delay {*}$core_outside -min 0.0 $segment_outputs

# --------------------------------------------------------------------------
# clk: test pins, half the core period each way
# --------------------------------------------------------------------------
set test_budget  [expr {0.5 * $core_period}]
set test_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0          $test_outputs

# --------------------------------------------------------------------------
# cfg_clk: control port, west edge
# --------------------------------------------------------------------------
set control_outside [at_mean_arrival cfg_clk]

set control_inputs  [get_ports -filter "direction == input"  {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set control_outputs [get_ports -filter "direction == output" {cfg_ack cfg_rdata*}]
set_input_delay  {*}$control_outside -max 18.0 $control_inputs
set_input_delay  {*}$control_outside -min 0.0  $control_inputs
set_output_delay {*}$control_outside -max 18.0 $control_outputs
set_output_delay {*}$control_outside -min 0.0  $control_outputs

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
set reset_ports [get_ports {rst_n cfg_rst_n}]

# Both resets assert asynchronously and are released through a reset
# synchronizer in their own domain, so one core period bounds the path.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# The synchronizer resolves the release time, so there is no hold check.
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# --------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing ends on a synchronizer's
# first stage or carries data held stable under a synchronized request.

# Core to control: bounded by one core period, without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# Core to control: the receiving synchronizer or request makes hold moot.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Control to core: bounded by one core period, without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Control to core: the receiving synchronizer or request makes hold moot.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
