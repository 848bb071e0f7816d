// ==========================================================================
// probes_netlist.svh
// Link gate probes by flat netlist name
// ==========================================================================

// Synthesis names each register after the net on its output with a _reg
// suffix, which can be a top-level net or a port of the unit that reads
// it (window_open). Every name below is checked against the netlist
// before the run.
assign core_running = dut.\u_core_reset.stage2_reg .Q;
assign window_open  = dut.\g_link[0].u_link_in.window_open_reg .Q;
assign force_eow    = dut.force_eow_reg.Q;
assign close_pulse  = dut.close_pulse_reg.Q;

// Link 0
assign gate_enable[0]    = dut.\g_link[0].u_link_gate.u_gate .GATE;
assign skid_count[0]     = {dut.\g_link[0].u_link_in.held_count[1]_reg .Q, dut.\g_link[0].u_link_in.held_count[0]_reg .Q};
assign marker_pending[0] = dut.\g_link[0].u_link_in.marker_pending_reg .Q;
assign eow_accepted[0]   = dut.\g_link[0].u_link_in.eow_accepted_reg .Q;
assign eow_applied[0]    = dut.\g_link[0].u_link_in.eow_applied_reg .Q;
assign link_forced[0]    = dut.\g_link[0].u_link_in.forced_reg .Q;
assign link_error[0]     = dut.\g_link[0].u_link_in.link_error_reg .Q;
assign eow_held[0]       = dut.\g_link[0].u_link_in.eow_held_reg .Q;
assign stage1_valid[0]   = dut.\g_link[0].u_distance.next_valid_reg .Q;
assign stage2_valid[0]   = dut.\g_link[0].u_distance.out_valid_reg .Q;

// Link 1
assign gate_enable[1]    = dut.\g_link[1].u_link_gate.u_gate .GATE;
assign skid_count[1]     = {dut.\g_link[1].u_link_in.held_count[1]_reg .Q, dut.\g_link[1].u_link_in.held_count[0]_reg .Q};
assign marker_pending[1] = dut.\g_link[1].u_link_in.marker_pending_reg .Q;
assign eow_accepted[1]   = dut.\g_link[1].u_link_in.eow_accepted_reg .Q;
assign eow_applied[1]    = dut.\g_link[1].u_link_in.eow_applied_reg .Q;
assign link_forced[1]    = dut.\g_link[1].u_link_in.forced_reg .Q;
assign link_error[1]     = dut.\g_link[1].u_link_in.link_error_reg .Q;
assign eow_held[1]       = dut.\g_link[1].u_link_in.eow_held_reg .Q;
assign stage1_valid[1]   = dut.\g_link[1].u_distance.next_valid_reg .Q;
assign stage2_valid[1]   = dut.\g_link[1].u_distance.out_valid_reg .Q;

// Link 2
assign gate_enable[2]    = dut.\g_link[2].u_link_gate.u_gate .GATE;
assign skid_count[2]     = {dut.\g_link[2].u_link_in.held_count[1]_reg .Q, dut.\g_link[2].u_link_in.held_count[0]_reg .Q};
assign marker_pending[2] = dut.\g_link[2].u_link_in.marker_pending_reg .Q;
assign eow_accepted[2]   = dut.\g_link[2].u_link_in.eow_accepted_reg .Q;
assign eow_applied[2]    = dut.\g_link[2].u_link_in.eow_applied_reg .Q;
assign link_forced[2]    = dut.\g_link[2].u_link_in.forced_reg .Q;
assign link_error[2]     = dut.\g_link[2].u_link_in.link_error_reg .Q;
assign eow_held[2]       = dut.\g_link[2].u_link_in.eow_held_reg .Q;
assign stage1_valid[2]   = dut.\g_link[2].u_distance.next_valid_reg .Q;
assign stage2_valid[2]   = dut.\g_link[2].u_distance.out_valid_reg .Q;

// Link 3
assign gate_enable[3]    = dut.\g_link[3].u_link_gate.u_gate .GATE;
assign skid_count[3]     = {dut.\g_link[3].u_link_in.held_count[1]_reg .Q, dut.\g_link[3].u_link_in.held_count[0]_reg .Q};
assign marker_pending[3] = dut.\g_link[3].u_link_in.marker_pending_reg .Q;
assign eow_accepted[3]   = dut.\g_link[3].u_link_in.eow_accepted_reg .Q;
assign eow_applied[3]    = dut.\g_link[3].u_link_in.eow_applied_reg .Q;
assign link_forced[3]    = dut.\g_link[3].u_link_in.forced_reg .Q;
assign link_error[3]     = dut.\g_link[3].u_link_in.link_error_reg .Q;
assign eow_held[3]       = dut.\g_link[3].u_link_in.eow_held_reg .Q;
assign stage1_valid[3]   = dut.\g_link[3].u_distance.next_valid_reg .Q;
assign stage2_valid[3]   = dut.\g_link[3].u_distance.out_valid_reg .Q;
