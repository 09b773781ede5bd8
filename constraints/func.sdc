# ============================================================================
# func.sdc : functional mode of dcmp at 1.2 GHz
# ============================================================================

set constraint_dir [file dirname [info script]]

# Clock
set clock_period 833
source [file join $constraint_dir clock.sdc]

# Scan
# Functional mode holds scan_en low, so the scan muxes and the clock gates'
# test enables pass only functional data.
set_case_analysis 0 [get_ports scan_en]

# Ports
set input_delay  300
set output_delay 420
source [file join $constraint_dir ports.sdc]
