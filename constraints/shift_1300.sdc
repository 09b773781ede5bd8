# ============================================================================
# shift_1300.sdc : scan shift mode of the 1.3 GHz grade at 100 MHz
# ============================================================================

set constraint_dir [file dirname [info script]]

# Clock
set clock_period 10000
source [file join $constraint_dir clock.sdc]

# Scan
# Shift mode holds scan_en high, so every flip-flop loads its scan input and
# every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Ports
# Scan ports keep their shares of the shift period.
set input_delay  [expr {0.36 * $clock_period}]
set output_delay [expr {0.504 * $clock_period}]
source [file join $constraint_dir ports.sdc]

# Grade targets, as in the functional mode
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 110 [current_design]
