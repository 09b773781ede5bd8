# ============================================================================
# shift_b0.sdc : scan shift mode of the B0 stepping
# ============================================================================

source [file join [file dirname [info script]] shift.sdc]

# B0 targets
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
