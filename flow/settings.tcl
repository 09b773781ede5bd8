# ============================================================================
# settings.tcl : every layout setting, for checks outside the flow
# ============================================================================

# A stage reads only common.tcl and its own file, so that a change of one
# stage's settings restarts the flow there. The checks read them all.
set settings_dir [file join [file dirname [info script]] settings]
source [file join $settings_dir common.tcl]
foreach stage {floorplan pdn scan_swap global_place scan_stitch detail_place cts route finish} {
  set stage_settings [file join $settings_dir $stage.tcl]
  if {[file exists $stage_settings]} {
    source $stage_settings
  }
}

# A grade's settings follow, as each stage reads them, and then those of
# its checks alone (checks.tcl), which no stage reads.
foreach stage {floorplan pdn scan_swap global_place scan_stitch detail_place cts route finish checks} {
  grade_settings $stage
}
