# ============================================================================
# views_sdc.tcl : constraints of one mode for the top
# ============================================================================

source [file dirname [info script]]/settings/common.tcl

set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)

open_stage finish

# The port budgets are written as numbers against the built tree.
set ::clock_tree_built 1
read_constraints [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
write_sdc -digits 3 $view_dir/dcmp_$mode.sdc
