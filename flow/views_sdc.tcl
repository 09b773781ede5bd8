# ============================================================================
# views_sdc.tcl : constraints of one mode for the top
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
set_thread_count 4

set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)

read_libraries
read_db $::env(VIEW_DB)

# The port budgets are written as numbers against the built tree.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
write_sdc -digits 3 $view_dir/dcmp_$mode.sdc
