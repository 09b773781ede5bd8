# ============================================================================
# scan_swap.tcl : scan flip-flop map
# ============================================================================

set scan_flop_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
