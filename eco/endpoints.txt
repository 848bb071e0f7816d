# ==========================================================================
# endpoints.txt
# Registers whose fan-in cones the timeout-start change alters
# ==========================================================================
# A new register is placed beside the start register that the fifth column
# names, which shares its clock branch.
# register                           pin  kind     beside
g_link[0].u_link_in.eow_arrived_reg  D    new      g_link[0].u_link_in.eow_held_reg
g_link[1].u_link_in.eow_arrived_reg  D    new      g_link[1].u_link_in.eow_held_reg
g_link[2].u_link_in.eow_arrived_reg  D    new      g_link[2].u_link_in.eow_held_reg
g_link[3].u_link_in.eow_arrived_reg  D    new      g_link[3].u_link_in.eow_held_reg
u_window_seq.start_pending_reg       D    new      u_window_seq.word_seen_reg
u_window_seq.word_seen_reg           D    changed  -
