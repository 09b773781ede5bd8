# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================

set route_adjustment      0.25
set route_seed            1
set route_iterations      64
