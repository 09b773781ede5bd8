# ============================================================================
# grade_1300/checks.tcl : settings of the checks of the 1.3 GHz grade
# ============================================================================

# The floorplan check grows the placed cell area by the share that the
# grade's own layout measured from detailed placement to routing: 9,690.0
# to 9,924.7 um2 of cells with taps (make check_metrics, run r21), 2.42%,
# where A0 measured 2.34%. Before hold repair took delay cells, the grade
# measured 3.07% (run r18).
set routing_growth        0.0242
