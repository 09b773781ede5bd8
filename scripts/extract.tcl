# ============================================================================
# extract.tcl : OpenROAD extraction of a routed layout
# ============================================================================

set layout $env(CLOCK_LAYOUT)
set env(PNR_DIR) [file dirname [file normalize $layout]]
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count 4

read_libraries
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# The rules file holds no via resistance, so the platform's values are set
# first, as in the flow's timing sessions.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $env(CLOCK_SPEF).tmp
file rename -force $env(CLOCK_SPEF).tmp $env(CLOCK_SPEF)
