# ============================================================================
# flow_d0.sdc : D0 timing with scan_en free, for synthesis and the layout
# ============================================================================

source [file join [file dirname [info script]] flow.sdc]

# B0 targets
# D0 is built to them from synthesis on.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]

# Scan enable
# Sign-off holds scan_en constant in both modes, so no path from it is
# timed there. The flow leaves it free only so that the scan paths get
# their hold repaired. Each bank's clock gate stands at an early tap of the
# tree, where the port's setup budget of 300 ps left its test enable 115 ps
# short and setup repair chased it ahead of the data paths (run r28). Its
# setup is given the whole period here; its hold keeps the port's delay of
# 0.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
