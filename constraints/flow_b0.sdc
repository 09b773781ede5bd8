# ============================================================================
# flow_b0.sdc : B0 timing with scan_en free, for the ECO
# ============================================================================

source [file join [file dirname [info script]] flow.sdc]

# B0 targets
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
