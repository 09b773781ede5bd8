# ============================================================================
# global_place.tcl : density and seed of the first placement
# ============================================================================

set place_density         0.62

# Seeds 1 to 3 place within 25 ps of each other, on paths into the
# scheduler (run r08).
set place_seed            1

# ---------------------------------------------------------------------------
# Channel mouths
# ---------------------------------------------------------------------------

# Density under each channel, from beside it and below the strip, in um
set mouth_margin          6.0
set mouth_depth           15.0
set mouth_density         20

# Density along the strip's lower edge
set edge_depth            15.0
set edge_height           3.0
set edge_density          40
