# ============================================================================
# revision_d0/floorplan.tcl : floorplan of the D0 stepping
# ============================================================================

# The core of release 1.1, 244.512 x 153.360 um, taken as figures and not
# sized from D0's netlist. With the core margin of 2.16 um the die is
# 248.832 x 157.680 um, as A0's. Bank band, channels, strip and pin plan
# follow A0's settings.
set core_size             {244.512 153.360}
