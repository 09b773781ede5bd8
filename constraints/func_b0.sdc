# ============================================================================
# func_b0.sdc : functional mode of the B0 stepping
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# B0 targets
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
