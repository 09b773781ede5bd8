# ============================================================================
# report.tcl : placed timing and utilization at the slow corner
# ============================================================================

source [file dirname [info script]]/settings/common.tcl

open_stage detail_place
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report_dir $pnr_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/placed_electrical.rpt

proc path_summary {path_end} {
  set cells {}
  set buffers 0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL" || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend cells $inst
    if {[regexp {^(BUF|INV)} [[$inst liberty_cell] name]]} {
      incr buffers
    }
  }
  set levels [expr {max(0, [llength $cells] - 2)}]
  return [format "%-9.1f %-6d %-8d %s -> %s" \
    [expr {[$path_end slack] * 1e12}] $levels $buffers \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}

set worst_paths [open $report_dir/placed_paths.txt w]
puts $worst_paths [format "%-9s %-6s %-8s %s" slack_ps levels buffers path]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1] {
  puts $worst_paths [path_summary $path_end]
}
close $worst_paths

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set scan_count 0
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt_count
  }
  if {[string match SDF* $name]} {
    incr scan_count
  }
  if {[string match ICG* $name]} {
    incr gate_count
  }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set summary [open $report_dir/placed_summary.txt w]
foreach {label value} [list \
  setup_wns_ps     [format %.1f [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]] \
  setup_tns_ps     [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
  worst_setup_ps   [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  worst_hold_ps    [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
  hold_tns_ps      [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] \
  core_um          [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  cell_area_um2    [format %.1f $cell_area] \
  macro_area_um2   [format %.1f $macro_area] \
  utilization_pct  [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  cells            $cell_count \
  slvt_pct         [format %.2f [expr {100.0 * $slvt_count / max(1, $cell_count)}]] \
  scan_flops       $scan_count \
  clock_gates      $gate_count] {
  puts $summary [format "%-16s %s" $label $value]
}
close $summary
puts [exec cat $report_dir/placed_summary.txt]
