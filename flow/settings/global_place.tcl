# ============================================================================
# global_place.tcl : density and seed of the first placement
# ============================================================================

set place_density         0.62

# The placed WNS moves by up to 450 ps between seeds, through the bypass
# from the bank input registers to the line registers. Seed 1 was the best
# of the three tried.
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
