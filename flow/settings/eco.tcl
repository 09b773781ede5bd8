# ============================================================================
# eco.tcl : repairs and change limits of the B0 stepping
# ============================================================================

# Repairs
# Each pass repairs what the last one's routes left, with the margin in
# percent of the slew limit. A wider margin reaches hundreds of nets that
# meet the limit already and crowds the router.
set eco_slew_margins      {3 3 3}

# The router's timer read hold at FF 0.3 ps better than sign-off on A0
# (+9.7 against +9.4 ps), so ends are held to 1 ps at the least.
set eco_hold_margin       1

# Rounds for nets still over the limit after the passes. A trial of run
# r10 that mended every net down to 100 ps reached 294 nets, and their new
# routes left nine pins over the limit where there had been none.
set eco_mend_rounds       3
set eco_mend_margin       1.0

# Changes allowed, in percent of the standard cells of A0
set eco_changed_limit     4.0
set eco_displaced_limit   2.0
