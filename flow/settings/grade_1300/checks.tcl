# ============================================================================
# grade_1300/checks.tcl : settings of the checks of the 1.3 GHz grade
# ============================================================================

# The floorplan check grows the placed cell area by the share that the
# grade's own layout measured from detailed placement to routing: 9,715.9
# to 9,887.1 um2 of cells with taps (make grade_checks, run r31), 1.76%,
# where A0 measured 2.34%. Placement and setup repair give spare slack to
# area on the grade, so its placed layout holds more of the routed area.
set routing_growth        0.0176
