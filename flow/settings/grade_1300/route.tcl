# ============================================================================
# grade_1300/route.tcl : routing settings of the 1.3 GHz grade
# ============================================================================

set mend_rounds           3
set mend_margin           1.0
set mend_buffer           BUFx4_ASAP7_75t_L
