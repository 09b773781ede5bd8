# ============================================================================
# flow_1300.sdc : 1.3 GHz grade timing with scan_en free, for synthesis and
#                 the layout flow
# ============================================================================

set constraint_dir [file dirname [info script]]

# Clock
# The period is set before the shared files are read: the clock and the
# reset port's bound take it from there.
set clock_period 769
source [file join $constraint_dir clock.sdc]

# Ports
# scan_en has no case analysis here, so that placement and repair also time
# the scan paths and mend their hold. The budgets stay in picoseconds.
set input_delay  300
set output_delay 420
source [file join $constraint_dir ports.sdc]

# Grade targets
# clock.sdc sets A0's hold uncertainty and data transition limit, and stays
# unchanged for A0 and B0, so the grade's values follow it. Setup
# uncertainty (25 ps) and the clock-net limit (80 ps) are A0's.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]

# Scan enable
# Sign-off holds scan_en constant in both modes (low in func, high in
# shift), so no path from it is timed there. The flow leaves it free only so
# that the scan paths get their hold repaired. At 769 ps its budget of 300 ps
# made setup repair chase the clock gates' test enables, the worst ends of
# the placed design, and left the data paths 40 ps worse (run r17). Its
# setup is given the whole period here; its hold keeps the port's delay of 0.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
