# ============================================================================
# layout/grade_1300/common.tcl : laypnr's own options of the 1.3 GHz grade,
# for every stage
# ============================================================================

# set_opt_config -spend_slack 1: timing-driven placement and setup repair
# give the slack beyond their target to area and power. With it and
# route.tcl's option, the grade's routed layout fills 56.33% of the core,
# with 2,315 hold buffers and +9.8 ps of setup at SS by the flow's timer
# (run r31). Without either, the same flow routed it at 56.59%, with 2,699
# hold buffers and -0.5 ps, over the utilization band. The placed layout
# grows to 9,715.9 um2 of cells with taps under it (9,593.7 without), and
# less is added after placement.
set opt_config            {-spend_slack 1}
