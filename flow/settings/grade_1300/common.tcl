# ============================================================================
# grade_1300/common.tcl : settings of the 1.3 GHz grade for every stage
# ============================================================================

# The placer's timing-driven sizing and setup repair choose cells under A0's
# transition limit of 150 ps. Under the grade's 110 ps they spent about 400
# um2 more at placement (run r17); the transition repair that follows each
# of them works to 110 ps with the slew margin of 20%, as A0's to 150 ps.
set sizing_max_transition 150

# Hold repair works to the grade's 10 ps of uncertainty with a margin of
# 3 ps. With a margin of 5 ps the flow's timer read +6.1 ps at FF on the
# routed layout and sign-off +6.0 ps (run r18), so the timers agree within
# a picosecond here; the 3,093 hold buffers of that run, 1,000 more than
# A0's, took the routed layout over the utilization band.
set hold_margin           3

# Hold repair pads with the kit's delay cells, which the dont_use list bars
# from every other step: HB1xp67 takes 0.058 um2 against BUFx2's 0.073 and
# gives more delay. With BUFx2 chains, 3,049 hold buffers took the routed
# layout over the utilization band (run r18).
set hold_buffer_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# On a port's path the flow's timer read hold up to 5.5 ps better than
# sign-off: scan_in[7] to its first scan flop met by 1.8 ps there and
# missed by 3.6 ps at FF in sign-off (run r21), where paths between
# registers agreed within a picosecond. Hold repair therefore works on the
# inputs against a minimum delay of -6 ps; the constraints keep 0.
# The cause has two parts. The stages read the constraints before any
# parasitics, so the port delays' reference register is picked from
# wire-free arrivals at both corners, 3.6 ps later at FF than sign-off's
# pick. The flow also times on the router's extraction, whose port nets
# read 8 to 13% heavier and whose clock root reads 7% lighter than the
# extraction that sign-off runs. The grade keeps the margin and does not
# take D0's fix, the constraints read again with parasitics: that fix had
# setup repair spend 183 um2 on the port paths and took the routed layout
# to 57.08% (run r30).
set input_hold_margin     6

# Placement and setup repair also give the slack beyond their target to
# area, and setup repair on global routes changes only the cells of the
# failing paths. Those are options of the layout tool alone, set in the
# grade's folder of the tool's settings (tools/layout/grade_1300).
