# ============================================================================
# shift.sdc : scan shift mode of dcmp at 100 MHz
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
set input_delay  [expr {0.36 * $clock_period}]
set output_delay [expr {0.504 * $clock_period}]
source [file join $constraint_dir ports.sdc]
