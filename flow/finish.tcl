# ============================================================================
# finish.tcl : filler, final database, DEF, netlist and timing
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl
grade_settings finish

open_stage_corners route
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# ---------------------------------------------------------------------------
# Filler
# ---------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins finish
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage finish
write_def $pnr_dir/final.def
write_verilog -remove_cells $filler_cells $pnr_dir/final.v

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
refresh_port_reference
raise_ram_hold_uncertainty
report_ram_clocks $pnr_dir/reports/finish_ram_clock.rpt
restore_ram_hold_uncertainty
report_stage finish
