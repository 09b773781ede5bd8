# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set env(PNR_DIR) [file dirname $env(CHECK_DEF)]
source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Standard cells with the taps, and macros, over the core area
# (specification, section 8.1). The placed design lacks the clock tree and
# hold buffers, so its cell area is grown by the share that they added up
# to routing, and the result is held to the band of the routed check.
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set expected   [expr {($cell_area * (1.0 + $routing_growth) + $macro_area) / $core_area}]
set low  [expr {$core_utilization - $utilization_band}]
set high [expr {$core_utilization + $utilization_band}]
result utilization [expr {$expected >= $low && $expected <= $high}] \
  [format "%.2f%% placed (cells with taps %.1f um2, macros %.1f um2, core %.1f um2), %.2f%% expected routed, target %.1f%% to %.1f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $expected}] \
    [expr {100 * $low}] [expr {100 * $high}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - $core_aspect) <= 0.15 && [$core dx] > [$core dy]}] \
  [format "%.2f, long side east-west" $aspect]

# ---------------------------------------------------------------------------
# Bank band
# ---------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master &&
      [regexp $bank_index_regexp [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
result bank_count [expr {[llength $banks] == $bank_count}] "[llength $banks] banks of $ram_master"

set channel_boxes {}
foreach entry $banks {
  lassign $entry index inst
  set box [$inst getBBox]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  set clk_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
  set pins_east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
  result bank_$index [expr {[$inst getOrient] eq $expected &&
      [$box yMax] == [$core yMax] && $pins_east == ($index % 2 == 0) &&
      [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "%s at (%.3f, %.3f), pins %s, top %s the core" [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [expr {$pins_east ? "east" : "west"}] \
      [expr {[$box yMax] == [$core yMax] ? "flush with" : "off"}]]
  if {$index % 2 == 1 && $index < [llength $banks]} {
    set left [[lindex [lindex $banks [expr {$index - 1}]] 1] getBBox]
    set gap [um [expr {[$box xMin] - [$left xMax]}]]
    result channel_[expr {$index / 2}] [expr {abs($gap - $channel_width) < 0.25}] \
      [format "%.3f um between bank %d and bank %d" $gap [expr {$index - 1}] $index]
    lappend channel_boxes [list [$left xMax] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {$index % 2 == 0 && $index > 0} {
    set left [[lindex [lindex $banks [expr {$index - 1}]] 1] getBBox]
    result back_to_back_$index [expr {[$box xMin] == [$left xMax]}] \
      [format "%.3f um between bank %d and bank %d" [um [expr {[$box xMin] - [$left xMax]}]] [expr {$index - 1}] $index]
  }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set in_halo 0
set channel_cells [lrepeat [llength $channel_boxes] 0]
set channel_area [lrepeat [llength $channel_boxes] 0.0]
set strangers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $banks {
    set ram [[lindex $entry 1] getBBox]
    if {[$box xMin] < [$ram xMax] + $halo && [$box xMax] > [$ram xMin] - $halo &&
        [$box yMin] < [$ram yMax] + $halo && [$box yMax] > [$ram yMin] - $halo} {
      incr in_halo
    }
  }
  set index 0
  foreach channel $channel_boxes {
    lassign $channel x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      if {[$master getType] eq "CORE"} {
        lset channel_cells $index [expr {[lindex $channel_cells $index] + 1}]
        lset channel_area $index [expr {[lindex $channel_area $index] + [um [$master getWidth]] * [um [$master getHeight]]}]
        set group [$inst getGroup]
        if {$group eq "NULL" || ![string match channel_* [$group getName]]} {
          incr strangers
        }
      }
    }
    incr index
  }
}
result macro_halo [expr {$in_halo == 0}] "$in_halo cells within $macro_halo um of a bank"
result channel_members [expr {$strangers == 0}] "$strangers cells in a channel that are not bank input registers"
set index 0
foreach channel $channel_boxes count $channel_cells area $channel_area {
  lassign $channel x1 y1 x2 y2
  set density [expr {$area / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]])}]
  result channel_density_$index [expr {$count > 0 && $density <= 0.30}] \
    [format "%d cells, %.1f%% of the channel" $count [expr {100 * $density}]]
  incr index
}

set strip [$block findRegion buffer_strip]
result buffer_strip [expr {$strip ne "NULL"}] "region along the band's south edge"

# ---------------------------------------------------------------------------
# Pins and layers
# ---------------------------------------------------------------------------

set top_routing [[[ord::get_db] getTech] findLayer $signal_top_layer]
set wrong_side {}
set wrong_layer {}
set supply_layers {}
set south_left  [expr {([$die xMin] + [$die xMax]) / 2 - round($south_span / 2 * $dbu)}]
set south_right [expr {([$die xMin] + [$die xMax]) / 2 + round($south_span / 2 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
        continue
      }
      if {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
        lappend wrong_layer $name
      }
      set side ""
      foreach pattern $west_ports {
        if {[string match $pattern $name]} { set side west }
      }
      foreach pattern $east_ports {
        if {[string match $pattern $name]} { set side east }
      }
      foreach pattern $south_ports {
        if {[string match $pattern $name]} { set side south }
      }
      set ok [switch $side {
        west    { expr {[$box xMin] == [$die xMin]} }
        east    { expr {[$box xMax] == [$die xMax]} }
        south   { expr {[$box yMin] == [$die yMin] && [$box xMin] >= $south_left && [$box xMax] <= $south_right} }
        default { expr 0 }
      }]
      if {!$ok} {
        lappend wrong_side $name
      }
    }
  }
}
# Edges, order and offsets of the pin plan
set plan [open [file join [file dirname [info script]] .. flow $pin_plan_file]]
set planned [dict create west {} east {} south {}]
set plan_lines 0
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "die"} {
    continue
  }
  if {[llength $line] != 4 || ![dict exists $planned [lindex $line 0]] || ![string is double [lindex $line 1]]} {
    error "check_floorplan: unreadable line in the pin plan: $line"
  }
  lassign $line side offset layer name
  dict lappend planned $side [list $name [format %.3f $offset]]
  incr plan_lines
}
close $plan
set found [dict create west {} east {} south {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
      dict lappend found west [list [$bterm getName] [format %.3f $y]]
    } elseif {[$box xMax] == [$die xMax]} {
      dict lappend found east [list [$bterm getName] [format %.3f $y]]
    } elseif {[$box yMin] == [$die yMin]} {
      dict lappend found south [list [$bterm getName] [format %.3f $x]]
    }
  }
}
set order_misses 0
set offset_misses 0
foreach side {west east south} {
  set want [lsort -real -index 1 [dict get $planned $side]]
  set have [lsort -real -index 1 [dict get $found $side]]
  if {[lmap pin $want {lindex $pin 0}] ne [lmap pin $have {lindex $pin 0}]} {
    incr order_misses
  }
  if {$want ne $have} {
    incr offset_misses
  }
}
result pin_order [expr {$plan_lines > 0 && $order_misses == 0}] \
  "$plan_lines planned pins, $order_misses of 3 edges out of the planned order"
result pin_offsets [expr {$plan_lines > 0 && $offset_misses == 0}] \
  "$offset_misses of 3 edges with pins off their planned offsets"

result pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] signal pins off their edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] signal pins above $signal_top_layer [lrange $wrong_layer 0 4]"
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq [list $supply_pin_layer]}] "supply pins on $supply_layers"

result signal_layers [expr {$signal_top_layer eq "M7" && $supply_pin_layer eq "M9"}] \
  "settings route signals to $signal_top_layer, supply pins on $supply_pin_layer"

set strap_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend strap_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set strap_layers [lsort -unique $strap_layers]
result supply_straps [expr {[llength [lsearch -all -inline -regexp $strap_layers {^M[125-9]$}]] == 7}] \
  "grid on $strap_layers"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Repair may put buffers or inverter pairs into a chain, so a link is
# followed through every repeater.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set problem ""
  set length 0
  if {$bterm eq "NULL"} {
    set problem "no port scan_in\[$chain\]"
  } else {
    set loads [scan_loads [$bterm getNet]]
    while {$problem eq ""} {
      if {[llength $loads] != 1} {
        set problem "fans out to [llength $loads] scan inputs after $length flops"
        break
      }
      set load [lindex $loads 0]
      if {[string match scan_out* $load]} {
        if {$load ne "scan_out\[$chain\]"} {
          set problem "ends on $load"
        }
        break
      }
      set name [$load getName]
      if {[string match $reset_sync_pattern $name]} {
        set problem "passes the reset synchronizer flop $name"
        break
      }
      if {[dict get $scan_flops $name] != 0} {
        set problem "meets $name twice"
        break
      }
      dict set scan_flops $name [expr {$chain + 1}]
      incr length
      set loads [scan_loads [[$load findITerm QN] getNet]]
    }
  }
  lappend lengths $length
  result chain_$chain [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "$length flops from scan_in\[$chain\] to scan_out\[$chain\]" : $problem}]
}

set orphans [llength [lsearch -all [dict values $scan_flops] 0]]
result chain_coverage [expr {$orphans == 0}] \
  "[dict size $scan_flops] scan flops, $orphans in no chain"
result chain_balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "lengths $lengths"

set scan_en_net [[$block findBTerm scan_en] getNet]
set reached 0
set inverted 0
set buffers 0
set nets [list [list $scan_en_net 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inversions
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      incr buffers
      set inverting [string match *INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
      if {$inversions % 2} {
        incr inverted
      }
    }
  }
}
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr enables
  }
}
result scan_enable [expr {$reached == $enables && $inverted == 0 && $buffers > 0}] \
  "$reached of $enables SE pins reached through $buffers buffers, $inverted inverted"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
