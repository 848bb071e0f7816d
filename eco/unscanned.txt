# ==========================================================================
# unscanned.txt
# Registers of the timeout-start ECO that join no scan chain
# ==========================================================================
# Release 1.1's chains are kept as routed, so the five registers that the
# ECO adds are plain flip-flops outside them.
g_link[0].u_link_in.eow_arrived_reg
g_link[1].u_link_in.eow_arrived_reg
g_link[2].u_link_in.eow_arrived_reg
g_link[3].u_link_in.eow_arrived_reg
u_window_seq.start_pending_reg
