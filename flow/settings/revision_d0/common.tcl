# ============================================================================
# revision_d0/common.tcl : settings of the D0 stepping for every stage
# ============================================================================

# D0 is laid out from synthesis on to B0's final targets, which its
# constraints carry (10 ps of hold uncertainty, 110 ps on data).

# Sizing and setup repair choose cells under A0's transition limit, and
# the transition repair that follows each works to 110 ps, as for the
# 1.3 GHz grade, whose sizing under 110 ps cost about 400 um2 (run r17).
set sizing_max_transition 150

# Hold repair works to the constraints' 10 ps with a margin of 3 ps and
# pads with the kit's delay cells, which every other step leaves alone.
set hold_margin           3
set hold_buffer_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The ports' reference register is picked again each time parasitics are
# estimated or extracted, in place of the grade's 6 ps input hold margin.
set port_reference_with_parasitics 1
