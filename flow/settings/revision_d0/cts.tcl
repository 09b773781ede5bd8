# ============================================================================
# revision_d0/cts.tcl : spares and gated SRAM clock feeds of the D0 stepping
# ============================================================================

# C0's spare plan, placed as fixed cells before the tree
source [file join [file dirname [info script]] .. spares.tcl]
set spares_before_cts     1

# Each bank's clock gate takes the place of its feed's driver, so it is
# sized from the kit's gates for the feed's load as the buffers were.
set ram_clock_gates       {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                           ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
                           ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
