# ============================================================================
# scan_stitch.tcl : chains and scan_en tree
# ============================================================================

set scan_chain_count      8
set scan_en_buffer        BUFx4_ASAP7_75t_L
set scan_en_cluster       20
