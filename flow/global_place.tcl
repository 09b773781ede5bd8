# ============================================================================
# global_place.tcl : first timing-driven global placement
# ============================================================================

source [file dirname [info script]]/settings.tcl

open_stage scan_swap
read_constraints $::env(SDC_FLOW)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -random_seed $place_seed

# ---------------------------------------------------------------------------
# Macro and supply checks
# ---------------------------------------------------------------------------

check_macros global_place

# The cells are not yet on rows, so only the grid's own shapes are checked.
check_supply_pins global_place
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage global_place
