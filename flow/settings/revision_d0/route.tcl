# ============================================================================
# revision_d0/route.tcl : routing settings of the D0 stepping
# ============================================================================

set mend_rounds           3
set mend_margin           1.0
set mend_buffer           BUFx4_ASAP7_75t_L
