# ============================================================================
# revision_d0/checks.tcl : settings of the checks of the D0 stepping
# ============================================================================

# The floorplan check grows the placed cell area by the share that D0's own
# layout measured from detailed placement to routing: 9,120.0 to 9,658.4
# um2 of cells with taps (make d0_checks, run r30), 5.90%, where A0
# measured 2.34%. D0 adds its spares, the SRAM feeds and the hold buffers
# of the 10 ps target after detailed placement. The layout of run r28 had
# measured 4.70%.
set routing_growth        0.0590
