// ==========================================================================
// probes_rtl.svh
// Link gate probes by RTL name
// ==========================================================================

assign core_running = dut.u_core_reset.stage2;
assign window_open  = dut.window_open;
assign force_eow    = dut.force_eow;
assign close_pulse  = dut.close_pulse;

// Link 0
assign gate_enable[0]    = dut.g_link[0].u_link_gate.u_gate.GATE;
assign skid_count[0]     = dut.g_link[0].u_link_in.held_count;
assign marker_pending[0] = dut.g_link[0].u_link_in.marker_pending;
assign eow_accepted[0]   = dut.g_link[0].u_link_in.eow_accepted;
assign eow_applied[0]    = dut.g_link[0].u_link_in.eow_applied;
assign link_forced[0]    = dut.g_link[0].u_link_in.forced;
assign link_error[0]     = dut.g_link[0].u_link_in.link_error;
assign eow_held[0]       = dut.g_link[0].u_link_in.eow_held;
assign stage1_valid[0]   = dut.g_link[0].u_distance.stage1_valid;
assign stage2_valid[0]   = dut.g_link[0].u_distance.stage2_valid;

// Link 1
assign gate_enable[1]    = dut.g_link[1].u_link_gate.u_gate.GATE;
assign skid_count[1]     = dut.g_link[1].u_link_in.held_count;
assign marker_pending[1] = dut.g_link[1].u_link_in.marker_pending;
assign eow_accepted[1]   = dut.g_link[1].u_link_in.eow_accepted;
assign eow_applied[1]    = dut.g_link[1].u_link_in.eow_applied;
assign link_forced[1]    = dut.g_link[1].u_link_in.forced;
assign link_error[1]     = dut.g_link[1].u_link_in.link_error;
assign eow_held[1]       = dut.g_link[1].u_link_in.eow_held;
assign stage1_valid[1]   = dut.g_link[1].u_distance.stage1_valid;
assign stage2_valid[1]   = dut.g_link[1].u_distance.stage2_valid;

// Link 2
assign gate_enable[2]    = dut.g_link[2].u_link_gate.u_gate.GATE;
assign skid_count[2]     = dut.g_link[2].u_link_in.held_count;
assign marker_pending[2] = dut.g_link[2].u_link_in.marker_pending;
assign eow_accepted[2]   = dut.g_link[2].u_link_in.eow_accepted;
assign eow_applied[2]    = dut.g_link[2].u_link_in.eow_applied;
assign link_forced[2]    = dut.g_link[2].u_link_in.forced;
assign link_error[2]     = dut.g_link[2].u_link_in.link_error;
assign eow_held[2]       = dut.g_link[2].u_link_in.eow_held;
assign stage1_valid[2]   = dut.g_link[2].u_distance.stage1_valid;
assign stage2_valid[2]   = dut.g_link[2].u_distance.stage2_valid;

// Link 3
assign gate_enable[3]    = dut.g_link[3].u_link_gate.u_gate.GATE;
assign skid_count[3]     = dut.g_link[3].u_link_in.held_count;
assign marker_pending[3] = dut.g_link[3].u_link_in.marker_pending;
assign eow_accepted[3]   = dut.g_link[3].u_link_in.eow_accepted;
assign eow_applied[3]    = dut.g_link[3].u_link_in.eow_applied;
assign link_forced[3]    = dut.g_link[3].u_link_in.forced;
assign link_error[3]     = dut.g_link[3].u_link_in.link_error;
assign eow_held[3]       = dut.g_link[3].u_link_in.eow_held;
assign stage1_valid[3]   = dut.g_link[3].u_distance.stage1_valid;
assign stage2_valid[3]   = dut.g_link[3].u_distance.stage2_valid;
