# ============================================================================
# func_1300.sdc : functional mode of the 1.3 GHz grade
# ============================================================================

set constraint_dir [file dirname [info script]]

# Clock
# The period is set before the shared files are read: the clock and the
# reset port's bound (one period, 769 ps) take it from there.
set clock_period 769
source [file join $constraint_dir clock.sdc]

# Scan
# Functional mode holds scan_en low, so the scan muxes and the clock gates'
# test enables pass only functional data.
set_case_analysis 0 [get_ports scan_en]

# Ports
# The budgets stay in picoseconds: the decoder abuts, the DMA is across the
# tile, and wire and a neighbour's clock-to-output do not scale with the clock.
set input_delay  300
set output_delay 420
source [file join $constraint_dir ports.sdc]

# Grade targets
# clock.sdc sets A0's hold uncertainty and data transition limit, and stays
# unchanged for A0 and B0, so the grade's values follow it. Setup
# uncertainty (25 ps) and the clock-net limit (80 ps) are A0's.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
