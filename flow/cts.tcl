# ============================================================================
# cts.tcl : clock tree, SRAM clock offset and repair
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/cts.tcl
grade_settings cts

open_stage_corners detail_place
read_constraints $::env(SDC_FLOW)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A revision laid out from synthesis on places its spare clusters here, as
# fixed cells, so that the tree, the repairs and the router work round them
# and their tie nets are routed with the design.
if {[info exists spares_before_cts] && $spares_before_cts} {
  source [file dirname [info script]]/place_spares.tcl
  place_spare_clusters $pnr_dir/spares.txt
}

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked far
# from their input registers, so their clock pins are taken off before the
# tree is built and hung on the register tree afterwards.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams $inst
  }
}
if {[llength $rams] != $bank_count} {
  error "cts: found [llength $rams] instances of $ram_master, expected $bank_count"
}

# A bank whose macro clock passes its own clock gate has the gate taken off
# instead, and the gate later takes the place of the feed's driver.
set clock_net [[$block findBTerm clk] getNet]
set ram_gates [dict create]
foreach ram $rams {
  set pin [$ram findITerm $ram_clock_pin]
  set gate [ram_clock_gate $pin]
  if {$gate ne "NULL" && [[$gate findITerm $gate_clock_pin] getNet] eq $clock_net} {
    $gate setDoNotTouch 0
    [$gate findITerm $gate_clock_pin] disconnect
    dict set ram_gates [$ram getName] $gate
  } elseif {[$pin getNet] eq $clock_net} {
    $pin disconnect
  } else {
    error "cts: [$ram getName]/$ram_clock_pin is neither on the clk port net nor behind a clock gate on it"
  }
}
if {[dict size $ram_gates] > 0} {
  puts "cts: [dict size $ram_gates] SRAM clocks pass a clock gate"
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew \
  -max_skew $clock_max_skew

file mkdir $pnr_dir/reports
report_cts -out_file $pnr_dir/reports/cts.rpt

# ---------------------------------------------------------------------------
# Root delay stages
# ---------------------------------------------------------------------------

# The stages go in front of each load of the root net, beside it, so that
# the root net keeps its reach across the block and an SRAM driver can
# still tap it near its bank.
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set root_net [[$root_buffer findITerm Y] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
foreach load $root_loads {
  lassign [[$load getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
  for {set stage 0} {$stage < $root_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $root_delay_buffer -load_pins [get_pins $pin_name] -location $location \
      -buffer_name clock_root_delay -net_name clock_root_delay
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay_cell [$iterm getInst]
      }
    }
    [$load getNet] setSigType CLOCK
    [[$delay_cell findITerm A] getNet] setSigType CLOCK
    set_dont_touch [get_cells [$delay_cell getName]]
  }
}
detailed_placement
puts "cts: $root_delay_stages delay stages before each of [llength $root_loads] loads of [$root_net getName]"

# ---------------------------------------------------------------------------
# Tree nets
# ---------------------------------------------------------------------------

# The ungated tree is walked from the port through its buffers. Each net
# keeps the net that feeds its driver.
set parent_net [dict create [$clock_net getName] {}]
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set parent_net [[$output getNet] getName] [$net getName]
        lappend pending [$output getNet]
      }
    }
  }
}
puts "cts: [dict size $parent_net] nets in the ungated tree"

# ---------------------------------------------------------------------------
# SRAM clock buffers
# ---------------------------------------------------------------------------

# The clock pin is at the north end of the bank's pin edge, far from the
# tree nets early enough to give the offset. Each SRAM therefore gets a
# buffer beside its pin, in the upper channel that is otherwise kept empty,
# and a driver that stands where it taps the tree. A tap wire from the tree
# to the pin broke the clock slew limit, and so did a feed from a tap near
# the root to the buffer (88 ps at SS after extraction), so a repeater
# stands halfway along the feed.
proc region_group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

proc add_clock_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [region_group_at [expr {$x + [$master getWidth] / 2}] [expr {$y + $::row_height / 2}]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

proc move_clock_cell {inst x y} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [region_group_at [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + $::row_height / 2}]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]
set core          [$block getCoreArea]
set buffer_master [$db findMaster $ram_clock_buffer]
set repeater_master [$db findMaster $ram_clock_repeater]
set driver_master [$db findMaster [lindex $ram_clock_drivers 0]]
set halo          [expr {round($macro_halo * $dbu)}]

set ram_buffers   [dict create]
set ram_repeaters [dict create]
set ram_drivers   [dict create]
foreach ram $rams {
  set name [$ram getName]
  set pin_box [[$ram findITerm $ram_clock_pin] getBBox]
  set ram_box [$ram getBBox]
  if {abs([$pin_box xMin] - [$ram_box xMin]) < abs([$pin_box xMax] - [$ram_box xMax])} {
    set x [expr {[$ram_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$ram_box xMax] + $halo}]
  }
  set y [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row_height * $row_height}]
  set y [expr {min($y, [$core yMax] - $row_height)}]
  set foot [expr {[$ram_box yMin] - 4 * $row_height}]

  set prefix [string range $name 0 [string last . $name]]
  set buffer   [add_clock_cell ${prefix}ram_clock_buffer $buffer_master $x $y]
  set repeater [add_clock_cell ${prefix}ram_clock_repeater $repeater_master $x $foot]
  if {[dict exists $ram_gates $name]} {
    set driver [dict get $ram_gates $name]
    set gated_net [[$driver findITerm $gate_output_pin] getNet]
    [$ram findITerm $ram_clock_pin] disconnect
    [$driver findITerm $gate_output_pin] disconnect
    if {[llength [$gated_net getITerms]] > 0 || [llength [$gated_net getBTerms]] > 0} {
      error "cts: the gated clock net [$gated_net getName] of $name has other loads"
    }
    odb::dbNet_destroy $gated_net
    move_clock_cell $driver $x $foot
  } else {
    set driver [add_clock_cell ${prefix}ram_clock_driver $driver_master $x $foot]
  }

  set feed  [odb::dbNet_create $block ${prefix}ram_clock_feed]
  set relay [odb::dbNet_create $block ${prefix}ram_clock_relay]
  set net   [odb::dbNet_create $block ${prefix}ram_clock]
  foreach clock_net [list $feed $relay $net] {
    $clock_net setSigType CLOCK
  }
  [$driver findITerm [clock_cell_output $driver]] connect $feed
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $relay
  [$buffer findITerm A] connect $relay
  [$buffer findITerm Y] connect $net
  [$ram findITerm $ram_clock_pin] connect $net
  dict set ram_buffers $name $buffer
  dict set ram_repeaters $name $repeater
  dict set ram_drivers $name $driver
}
detailed_placement

# ---------------------------------------------------------------------------
# SRAM clock offset
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW)
set_wire_rc -clock -layer $clock_wire_layer
raise_ram_hold_uncertainty

# The repeater stands in the bank's channel, beside its buffer, halfway
# up from the driver. A point halfway on the straight line lay inside a
# bank, and legalizing moved the repeater so far that the relay to the
# buffer read 82 ps.
proc place_repeater {repeater driver_y buffer_x buffer_y} {
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  set y [expr {($driver_y + $buffer_y) / 2}]
  set y [expr {$core_y + ($y - $core_y) / $::row_height * $::row_height}]
  $repeater setLocation $buffer_x $y
  set group [$repeater getGroup]
  if {$group ne "NULL"} {
    $group removeInst $repeater
  }
  set group [region_group_at [expr {$buffer_x + [[$repeater getMaster] getWidth] / 2}] [expr {$y + $::row_height / 2}]]
  if {$group ne "NULL"} {
    $group addInst $repeater
  }
}

# The driver is put beside the pin of the tap net nearest to the bank.
proc try_tap {driver repeater buffer net master_name inputs} {
  set input [$driver findITerm [clock_cell_input $driver]]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)}]
    if {$found && $distance < $nearest} {
      set nearest $distance
      $driver setLocation $pin_x $pin_y
    }
  }
  $input connect $net
  $driver swapMaster [[ord::get_db] findMaster $master_name]
  lassign [$driver getLocation] driver_x driver_y
  place_repeater $repeater $driver_y $buffer_x $buffer_y
  estimate_parasitics -placement
  set slack [worst_hold $inputs]
  set slew 0.0
  foreach pin [list [$driver getName]/[clock_cell_input $driver] [$repeater getName]/A [$buffer getName]/A [$buffer getName]/Y] {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  puts [format "cts: %s tap %s %s hold %.1f ps, slew %.1f ps" \
    [$driver getName] [$net getName] $master_name $slack $slew]
  return [list $slack $slew]
}

# The tap candidates for a bank are the nets from the leaf that clocks most
# of its input registers up to the port. They are tried from the leaf
# upwards, each with several buffer sizes, and the first that gives the
# target hold slack at FF with a clean clock slew is kept.
foreach ram $rams {
  set name [$ram getName]
  set inputs [ram_inputs $ram]
  set leaf_count [dict create]
  foreach clock_pin [register_clock_pins $inputs] {
    set net_name [get_full_name [get_nets -of_objects $clock_pin]]
    if {[dict exists $parent_net $net_name]} {
      dict incr leaf_count $net_name
    }
  }
  if {[dict size $leaf_count] == 0} {
    error "cts: no input register of $name is on the ungated tree"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
  set candidates {}
  for {set net_name $leaf} {$net_name ne ""} {set net_name [dict get $parent_net $net_name]} {
    lappend candidates [$block findNet $net_name]
  }

  set driver [dict get $ram_drivers $name]
  set driver_masters $ram_clock_drivers
  if {[dict exists $ram_gates $name]} {
    set driver_masters $ram_clock_gates
  }
  set best {}
  foreach candidate $candidates {
    foreach master_name $driver_masters {
      lassign [try_tap $driver [dict get $ram_repeaters $name] [dict get $ram_buffers $name] $candidate $master_name $inputs] slack slew
      if {$slew <= $ram_tap_max_slew && ([llength $best] == 0 || $slack > [lindex $best 0])} {
        set best [list $slack $candidate $master_name]
      }
      if {$slack >= $ram_hold_target && $slew <= $ram_tap_max_slew} {
        break
      }
    }
    if {$slack >= $ram_hold_target && $slew <= $ram_tap_max_slew} {
      break
    }
  }
  if {[llength $best] == 0} {
    error "cts: no tap of the tree keeps the clock slew of $name within $ram_tap_max_slew ps"
  }

  # Where no tap gives the target, the best one is kept and hold repair
  # pads the rest of the shortfall at the SRAM inputs.
  lassign $best slack candidate master_name
  try_tap $driver [dict get $ram_repeaters $name] [dict get $ram_buffers $name] $candidate $master_name $inputs
  if {$slack < $ram_hold_target} {
    puts [format "cts: %s falls short of %d ps of hold slack by the clock alone (%.1f ps)" \
      $name $ram_hold_target $slack]
  }
  foreach inst [list $driver [dict get $ram_repeaters $name] [dict get $ram_buffers $name]] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm [clock_cell_output $inst]] getNet] getName]]
  }
}

report_ram_clocks $pnr_dir/reports/cts_ram_clock_sized.rpt

# ---------------------------------------------------------------------------
# Repair at both corners
# ---------------------------------------------------------------------------

restore_ram_hold_uncertainty
estimate_parasitics -placement
refresh_port_reference

repair_design
detailed_placement

estimate_parasitics -placement
refresh_port_reference
repair_setup
detailed_placement

# Hold is repaired in one pass with the SRAM inputs under the raised
# uncertainty. A second pass for the SRAMs alone at zero margin also padded
# every narrow end of the block (2,250 of them, 1,453 buffers).
estimate_parasitics -placement
refresh_port_reference
raise_ram_hold_uncertainty
repair_hold $hold_margin
restore_ram_hold_uncertainty
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

global_connect
check_macros cts
check_supply_pins cts
check_port_buffers cts

estimate_parasitics -placement
refresh_port_reference
raise_ram_hold_uncertainty
report_ram_clocks $pnr_dir/reports/cts_ram_clock.rpt
restore_ram_hold_uncertainty
report_stage cts
save_stage cts
