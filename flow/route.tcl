# ============================================================================
# route.tcl : global routing, repair and detailed routing
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
grade_settings route

open_stage_corners cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
set_wire_rc -clock -layer $clock_wire_layer
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
file mkdir $pnr_dir/reports

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# Overflow is read from the congestion report. Its capacities are those
# left after the layer adjustment, so an edge counts as short of tracks
# only where the usage passes the unadjusted capacity. Track counts are
# whole numbers, so the least unadjusted capacity that fits a reported
# one is the next whole number above it. Without the rounding, an edge
# whose usage equals its tracks was counted as short.
proc congestion_figures {report_file} {
  set edges 0
  set short 0
  if {[file exists $report_file]} {
    set file [open $report_file]
    foreach line [split [read $file] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        if {$usage > ceil($capacity / (1.0 - $::route_adjustment) - 1e-9)} {
          incr short
        }
      }
    }
    close $file
  }
  return [list $edges $short]
}

set congestion_report $pnr_dir/reports/route_congestion.rpt
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $route_adjustment
global_route -congestion_report_file $congestion_report -verbose
lassign [congestion_figures $congestion_report] edges short
puts "route: first global route has $edges edges over the adjusted capacity, $short short of tracks"

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
refresh_port_reference
repair_design -slew_margin $slew_margin
repair_setup
raise_ram_hold_uncertainty
repair_hold $hold_margin
restore_ram_hold_uncertainty

detailed_placement
check_placement -verbose

# The repairs moved and added cells, so every net is routed again before
# the detailed route, and the result must leave no edge short of tracks.
global_route -congestion_report_file $congestion_report -verbose
lassign [congestion_figures $congestion_report] edges short
estimate_parasitics -global_routing
refresh_port_reference
report_stage global_route [list overflow_edges $edges short_edges $short]
if {$short > 0} {
  write_db $pnr_dir/route_failed.odb
  error "route: $short global routing edges are short of tracks"
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

set drc_report $pnr_dir/reports/route_drc.rpt
file delete -force $drc_report
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $route_iterations \
  -or_seed $route_seed \
  -verbose 1

# Every marker left in the router's report stops the flow. A route that
# wrote no report at all counts as failed too.
if {![file exists $drc_report]} {
  error "route: the router wrote no report of its markers"
}
set file [open $drc_report]
set markers [regexp -all {violation type:} [read $file]]
close $file
if {$markers > 0} {
  write_db $pnr_dir/route_failed.odb
  error "route: $markers routing markers remain, listed in [file tail $drc_report]"
}

# A grade mends the transitions of the routed layout (mend_rounds); A0
# mends none.
if {[info exists mend_rounds]} {
  source [file join [file dirname [info script]] mend.tcl]
}

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

global_connect
check_supply_pins route
check_port_buffers route
set antenna_count [check_antennas -report_file $pnr_dir/reports/route_antenna.rpt]
puts "route: $antenna_count antenna violations"

estimate_parasitics -global_routing
refresh_port_reference
raise_ram_hold_uncertainty
report_ram_clocks $pnr_dir/reports/route_ram_clock.rpt
restore_ram_hold_uncertainty
report_stage route [list overflow_edges $edges short_edges $short markers $markers]
save_stage route
