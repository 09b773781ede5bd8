# ============================================================================
# eco.tcl : hold and transition ECO of the B0 stepping
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
source [file dirname [info script]]/settings/finish.tcl
source [file dirname [info script]]/settings/eco.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

open_stage_corners finish
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
set_clock_uncertainty -hold $b0_hold_uncertainty [get_clocks clk]
set_max_transition $b0_max_transition [current_design]
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# ---------------------------------------------------------------------------
# A0 cells
# ---------------------------------------------------------------------------

proc is_filler {inst} {
  expr {[lsearch -exact $::filler_cells [[$inst getMaster] getName]] >= 0}
}

set block [ord::get_db_block]
set a0_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Repair passes
# ---------------------------------------------------------------------------

# Each pass times the extracted routes, repairs, and routes again only the
# nets that the repair touched, so that the A0 wires stay where they are.
proc eco_pass {pass slew_margin} {
  extract_parasitics -for_timing
  report_check_types -max_slew -violators > $::eco_dir/pass${pass}_slew.rpt
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -hold -hold_margin $::eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::eco_dir/pass${pass}_congestion.rpt

  set drc_report $::eco_dir/pass${pass}_drc.rpt
  file delete -force $drc_report
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::signal_bottom_layer \
    -top_routing_layer $::signal_top_layer \
    -droute_end_iter $::route_iterations \
    -or_seed $::route_seed \
    -verbose 1
  if {![file exists $drc_report]} {
    error "eco: the router wrote no report of its markers in pass $pass"
  }
  set file [open $drc_report]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    write_db $::pnr_dir/eco_failed.odb
    error "eco: $markers routing markers remain after pass $pass"
  }
}

remove_fillers
set pass 0
foreach slew_margin $eco_slew_margins {
  eco_pass [incr pass] $slew_margin
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins eco

# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------

set added {}
set resized {}
set displaced {}
set removed {}
set b0_names [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  dict set b0_names $name 1
  if {![dict exists $a0_cells $name]} {
    lappend added [list $name $master]
    continue
  }
  lassign [dict get $a0_cells $name] a0_master a0_x a0_y
  lassign [$inst getLocation] x y
  if {$master ne $a0_master} {
    lappend resized [list $name "$a0_master -> $master"]
  } elseif {$x != $a0_x || $y != $a0_y} {
    lappend displaced [list $name [format "%.3f %.3f -> %.3f %.3f" \
      [ord::dbu_to_microns $a0_x] [ord::dbu_to_microns $a0_y] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  }
}
dict for {name record} $a0_cells {
  if {![dict exists $b0_names $name]} {
    lappend removed [list $name [lindex $record 0]]
  }
}

set a0_count [dict size $a0_cells]
set changed_pct   [expr {100.0 * ([llength $added] + [llength $resized]) / $a0_count}]
set displaced_pct [expr {100.0 * [llength $displaced] / $a0_count}]

set list_file [open $eco_dir/b0_changes.txt w]
puts $list_file "# B0 changes against A0, written by flow/eco.tcl"
foreach {kind entries} [list added $added resized $resized displaced $displaced removed $removed] {
  foreach entry $entries {
    puts $list_file [format "%-10s %-48s %s" $kind {*}$entry]
  }
}
close $list_file

set summary [format "eco: of %d A0 cells, %d added, %d resized (%.2f%%, limit %.1f%%), %d displaced (%.2f%%, limit %.1f%%), %d removed" \
  $a0_count [llength $added] [llength $resized] $changed_pct $eco_changed_limit \
  [llength $displaced] $displaced_pct $eco_displaced_limit [llength $removed]]
puts $summary

# ---------------------------------------------------------------------------
# Views and timing
# ---------------------------------------------------------------------------

write_db $pnr_dir/eco.odb.tmp
file rename -force $pnr_dir/eco.odb.tmp $pnr_dir/eco.odb
write_def $eco_dir/b0.def
write_verilog -remove_cells $filler_cells $eco_dir/b0.v

extract_parasitics -for_timing
report_check_types -max_slew -violators > $eco_dir/b0_slew.rpt
report_stage eco

if {$changed_pct > $eco_changed_limit || $displaced_pct > $eco_displaced_limit || [llength $removed] > 0} {
  error "eco: the changes exceed the limits of the stepping"
}
