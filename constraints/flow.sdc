# ============================================================================
# flow.sdc : functional timing with scan_en free, for the flow
# ============================================================================

set constraint_dir [file dirname [info script]]

# Clock
set clock_period 833
source [file join $constraint_dir clock.sdc]

# Ports
# scan_en has no case analysis here, so that placement and repair also time
# the scan paths and mend their hold.
set input_delay  300
set output_delay 420
source [file join $constraint_dir ports.sdc]
