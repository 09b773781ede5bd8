# ============================================================================
# grade_1300/common.tcl : settings of the 1.3 GHz grade for every stage
# ============================================================================

# The placer's timing-driven sizing and setup repair choose cells under A0's
# transition limit of 150 ps. Under the grade's 110 ps they spent about 400
# um2 more at placement (run r17); the transition repair that follows each
# of them works to 110 ps with the slew margin of 20%, as A0's to 150 ps.
set sizing_max_transition 150

# Hold repair aims at 15 ps over zero, as in A0 (5 ps of uncertainty and a
# margin of 10), now 10 ps of the grade's uncertainty and a margin of 5.
set hold_margin           5
