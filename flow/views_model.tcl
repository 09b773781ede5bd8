# ============================================================================
# views_model.tcl : timing model of one corner, LEF and SPEF
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
set_thread_count 4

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
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
set ::timing_model_view 1
read_constraints $::env(VIEW_SDC)
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The extraction rules hold a single model, so the SPEF of every corner is
# the same extraction. The slow session also writes the typical one.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $view_dir/dcmp_$corner.spef
if {$corner eq "ss"} {
  write_spef $view_dir/dcmp_tt.spef
}
read_spef $view_dir/dcmp_$corner.spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name dcmp_$corner -cell_name dcmp $view_dir/dcmp_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dcmp.lef
}
