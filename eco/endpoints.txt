# ==========================================================================
# endpoints.txt
# Registers whose fan-in cones the timeout-start change alters
# ==========================================================================
# register                          pin  kind     reason
u_window_seq.start_delay[0]_reg     D    new      first stage after the port acceptance of a window's EOW word
u_window_seq.start_delay[1]_reg     D    new      second stage, which keeps the expiry TIMEOUT + 3 cycles after acceptance
u_window_seq.word_seen_reg          D    changed  set from the second stage, on the free-running clock
