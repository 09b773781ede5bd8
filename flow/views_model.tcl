# ============================================================================
# views_model.tcl : timing model of one corner, LEF and SPEF
# ============================================================================

source [file dirname [info script]]/settings/common.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# ---------------------------------------------------------------------------
# Database with one corner
# ---------------------------------------------------------------------------

# A session with both corners loaded gives the fast model the slow clock to
# output delays, so each corner is written in a session of its own.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get [dict create ss $slow_libs ff $fast_libs] $corner] {
  read_liberty $lib
}
read_db $pnr_dir/finish.odb

set ::clock_tree_built 1
set ::timing_model_view 1
read_constraints $::env(SDC_FUNC)
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# One set of extraction rules serves both corners, so the slow session
# writes the hand-off SPEF and the fast one a copy of its own.
set spef_file [dict get [dict create ss $view_dir/dcmp.spef ff $view_dir/dcmp_ff.spef.tmp] $corner]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $spef_file
read_spef $spef_file

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name dcmp_$corner -cell_name dcmp $view_dir/dcmp_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dcmp.lef
} else {
  file delete $spef_file
}
