# ============================================================================
# route.tcl : global routing, repair and detailed routing
# ============================================================================

source [file dirname [info script]]/settings.tcl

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

set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $route_adjustment
global_route \
  -congestion_report_file $pnr_dir/reports/route_congestion.rpt \
  -verbose

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

raise_ram_hold_uncertainty
repair_timing -hold -hold_margin 0
restore_ram_hold_uncertainty

detailed_placement
check_placement -verbose

# The repairs moved and added cells, so the nets they touched are routed
# again before the detailed route.
global_route \
  -congestion_report_file $pnr_dir/reports/route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_stage global_route

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc $pnr_dir/reports/route_drc.rpt \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -or_seed $route_seed \
  -verbose 1

# The router can stop with a few markers left in crowded places, which
# the finishing pass mends where it can. Any that remain stop the flow.
set violations [finish_route]
if {$violations > 0} {
  write_db $pnr_dir/route_failed.odb
  error "route: $violations routing violations remain"
}

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

global_connect
check_supply_pins route
set antenna_count [check_antennas -report_file $pnr_dir/reports/route_antenna.rpt]
puts "route: $antenna_count antenna violations"
set wiring_faults [check_wiring]
puts "route: $wiring_faults wiring faults"

estimate_parasitics -global_routing
raise_ram_hold_uncertainty
report_ram_clocks $pnr_dir/reports/route_ram_clock.rpt
restore_ram_hold_uncertainty
report_stage route
save_stage route
