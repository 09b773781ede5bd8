# ============================================================================
# detail_place.tcl : repair, legalization and placed DEF
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
grade_settings detail_place

open_stage scan_stitch
read_constraints $::env(SDC_FLOW)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs
buffer_every_port detail_place

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_setup
detailed_placement

# Setup repair leaves some nets over the slew limit, so the electrical
# repair runs once more.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
buffer_every_port detail_place
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Macro and supply checks
# ---------------------------------------------------------------------------

global_connect
check_macros detail_place
check_supply_pins detail_place
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_def $pnr_dir/placed.def
write_verilog $pnr_dir/placed.v
save_stage detail_place
