# ============================================================================
# eco.tcl : targets and limits of the B0 stepping
# ============================================================================

# Tightened targets
set b0_hold_uncertainty   10
set b0_max_transition     110

# Repairs
# Hold keeps no margin beyond the raised uncertainty, because the repair
# would otherwise pad hundreds of endpoints that already meet it.
# Each pass repairs what the last one's routes left, with the margin in
# percent of the slew limit. A wider margin reaches hundreds of nets that
# meet the limit already and crowds the router.
set eco_slew_margins      {3 3 3}
set eco_hold_margin       -0.001

# Changes allowed, in percent of the standard cells of A0
set eco_changed_limit     4.0
set eco_displaced_limit   2.0
