# ==========================================================================
# endpoints.txt
# Registers whose fan-in cones the timeout-start change alters
# ==========================================================================
# register                           pin  kind     reason
g_link[0].u_link_in.eow_arrived_reg  D    new      flags an EOW word accepted at link 0's port
g_link[1].u_link_in.eow_arrived_reg  D    new      flags an EOW word accepted at link 1's port
g_link[2].u_link_in.eow_arrived_reg  D    new      flags an EOW word accepted at link 2's port
g_link[3].u_link_in.eow_arrived_reg  D    new      flags an EOW word accepted at link 3's port
u_window_seq.start_pending_reg       D    new      a flagged word that is not late, one cycle before the start
u_window_seq.word_seen_reg           D    changed  set from the start, on the free-running clock
