# ============================================================================
# finish.tcl : filler cells
# ============================================================================

# SLVT cells need fillers of their own implant beside them.
set filler_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
