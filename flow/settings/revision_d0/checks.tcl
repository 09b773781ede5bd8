# ============================================================================
# revision_d0/checks.tcl : settings of the checks of the D0 stepping
# ============================================================================

# The floorplan check grows the placed cell area by the share that D0's own
# layout measured from detailed placement to routing: 9,156.6 to 9,587.4
# um2 of cells with taps (make d0_checks, run r28), 4.70%, where A0
# measured 2.34%. D0 adds its spares, the SRAM feeds and the hold buffers
# of the 10 ps target after detailed placement.
set routing_growth        0.0470
