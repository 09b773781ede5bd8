# ============================================================================
# global_place.tcl : first timing-driven global placement
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/global_place.tcl
grade_settings global_place

open_stage scan_swap
read_constraints $::env(SDC_FLOW)

# ---------------------------------------------------------------------------
# Channel mouths
# ---------------------------------------------------------------------------

# Under each channel the nets of its two banks turn down through the write
# buffer strip to the centre. Global routing ran to 143% at the strip's
# lower edge below channel 1, where the placer packed the bypass logic and
# the repair buffers of the channel registers. The density there is held
# down for this placement only, because a blockage would cover the taps,
# which the legalizer refuses.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip_boxes [[$block findRegion buffer_strip] getBoundaries]
set strip_bottom [expr {double([[lindex $strip_boxes 0] yMin]) / $dbu}]
set strip_left  [expr {[tcl::mathfunc::min {*}[lmap box $strip_boxes {$box xMin}]] / double($dbu)}]
set strip_right [expr {[tcl::mathfunc::max {*}[lmap box $strip_boxes {$box xMax}]] / double($dbu)}]
set blockages {}
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  lappend blockages [create_blockage -max_density $mouth_density -region [list \
    [expr {double([$box xMin]) / $dbu - $mouth_margin}] [expr {$strip_bottom - $mouth_depth}] \
    [expr {double([$box xMax]) / $dbu + $mouth_margin}] [expr {double([$box yMin]) / $dbu}]]]
}
if {[llength $blockages] == 0} {
  error "global_place: no channel regions found"
}

# The strip's lower edge between the channels is nearly as crowded.
lappend blockages [create_blockage -max_density $edge_density -region [list \
  $strip_left [expr {$strip_bottom - $edge_depth}] \
  $strip_right [expr {$strip_bottom + $edge_height}]]]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

begin_sizing_limit
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -random_seed $place_seed
end_sizing_limit

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------------------
# Macro and supply checks
# ---------------------------------------------------------------------------

check_macros global_place

# The cells are not yet on rows, so only the grid's own shapes are checked.
check_supply_pins global_place
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

save_stage global_place
