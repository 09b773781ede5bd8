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

# The kit has one set of RC rules, so one extraction serves every corner.
# It is the extraction that the block's transition checks were run with.
read_spef $view_dir/dcmp.spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name dcmp_$corner -cell_name dcmp $view_dir/dcmp_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dcmp.lef
}
