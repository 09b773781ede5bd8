# ============================================================================
# layout_metrics.tcl : utilization, Vt mix, hold buffers, channel density
# ============================================================================

set layout $env(METRICS_LAYOUT)
set env(PNR_DIR) [file dirname [file normalize $layout]]
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/spare_list.tcl
set_thread_count 4

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-20s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-20s %s" $name $detail]
  }
}

proc area_um2 {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

set spares [spare_census $block]
set unused_spares [dict get $spares unused]
if {[dict get $spares failed]} {
  incr failed
}

# ---------------------------------------------------------------------------
# Cell census
# ---------------------------------------------------------------------------

# Fillers and decaps are left out of every figure, since after routing
# they take all the room that is left. Taps count as standard cells, as in
# the floorplan's own utilization.
#
# Hold buffers are found by name. Timing repair calls each buffer that it
# adds for hold hold<N> (hold1, hold2 and so on), and an instance is counted
# when its name matches hold_patterns and its master has one input and one
# output. Buffers that an ECO inserts by hand must be named the same way.
# A spare keeps its own name when it is used, so a used spare delay cell
# is found by its master instead.
set hold_patterns {hold*}
set hold_spare_masters {HB*}

set macro_area  0.0
set cell_area   0.0
set logic_cells 0
set slvt_cells  0
set hold_cells  0
set hold_area   0.0
set unused_area 0.0
set logic_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "layout_metrics: [$inst getName] is not placed"
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  lappend logic_insts $inst

  # Unused spares hold sites but no logic
  if {[dict exists $unused_spares [$inst getName]]} {
    set unused_area [expr {$unused_area + $area}]
    continue
  }

  incr logic_cells
  if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
    incr slvt_cells
  }
  set patterns $hold_patterns
  if {[lsearch -exact [dict get $spares used] [$inst getName]] >= 0} {
    set patterns $hold_spare_masters
    set name [$master getName]
  } else {
    set name [$inst getName]
  }
  foreach pattern $patterns {
    if {[string match $pattern $name] && [is_repeater $inst]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
      break
    }
  }
}
if {$logic_cells == 0 || $macro_area == 0.0} {
  error "layout_metrics: $layout holds $logic_cells standard cells and no macro area"
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Standard cells with the taps, and macros, over the core area
# (specification, section 8.1), held to 56% within half a point. A layout
# without signal wires is judged as the floorplan check judges it, with
# its cell area grown by the share that the tree and hold buffers added
# up to routing.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set core_area   [area_um2 $core]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set low  [expr {$core_utilization - $utilization_band}]
set high [expr {$core_utilization + $utilization_band}]
if {$routed} {
  set judged $utilization
  set stage  "routed"
} else {
  set judged [expr {($cell_area * (1.0 + $routing_growth) + $macro_area) / $core_area}]
  set stage  [format "placed, %.2f%% expected routed" [expr {100 * $judged}]]
}
if {[info exists env(SPARE_LIST)] && $env(SPARE_LIST) ne ""} {
  puts [format "INFO  %-20s %d cells of %.1f um2, counted in the utilization" spare_area \
    [expr {[dict size $unused_spares] + [llength [dict get $spares used]]}] [dict get $spares area]]
}
result utilization [expr {$judged >= $low && $judged <= $high}] \
  [format "%.2f%% %s (cells with taps %.1f um2, macros %.1f um2, core %.1f um2), target %.1f%% to %.1f%%" \
    [expr {100 * $utilization}] $stage $cell_area $macro_area $core_area \
    [expr {100 * $low}] [expr {100 * $high}]]

# ---------------------------------------------------------------------------
# Threshold voltage mix
# ---------------------------------------------------------------------------

set slvt_limit 0.32
set slvt_share [expr {double($slvt_cells) / $logic_cells}]
result slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.2f%% (%d of %d cells), limit %.0f%%" \
    [expr {100 * $slvt_share}] $slvt_cells $logic_cells [expr {100 * $slvt_limit}]]

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

set hold_limit 0.08
set hold_share [expr {$hold_area / ($cell_area - $unused_area)}]
result hold_buffers [expr {$hold_share <= $hold_limit}] \
  [format "%.2f%% of cell area (%d buffers, %.1f um2), limit %.0f%%" \
    [expr {100 * $hold_share}] $hold_cells $hold_area [expr {100 * $hold_limit}]]

# ---------------------------------------------------------------------------
# Bank channels
# ---------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master &&
      [regexp $bank_index_regexp [$inst getName] -> index]} {
    lappend banks [list $index [$inst getBBox]]
  }
}
if {[llength $banks] != $bank_count} {
  error "layout_metrics: found [llength $banks] banks of $ram_master, expected $bank_count"
}
set banks [lsort -integer -index 0 $banks]

# Cells may stand only in the fence at the foot of each channel, and the
# placer fills that fence to place_density at most. The limit is that
# share of the whole channel, so a denser channel has cells outside the
# fence or a fence packed tighter than the rest of the core.
set channels {}
for {set pair 0} {$pair < $bank_count / 2} {incr pair} {
  set left  [lindex [lindex $banks [expr {2 * $pair}]] 1]
  set right [lindex [lindex $banks [expr {2 * $pair + 1}]] 1]
  set x1 [$left xMax]
  set x2 [$right xMin]
  set y1 [expr {max([$left yMin], [$right yMin])}]
  set y2 [expr {min([$left yMax], [$right yMax])}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    error "layout_metrics: banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] have no channel between them"
  }
  lappend channels [list $x1 $y1 $x2 $y2]
}
set bank_height   [expr {double([[lindex [lindex $banks 0] 1] dy]) / $dbu}]
set fence_um2     [expr {($channel_width - 2 * $macro_halo) * $channel_fence_height}]
set density_limit [expr {$place_density * $fence_um2 / ($channel_width * $bank_height)}]

set channel_area [lrepeat [llength $channels] 0.0]
foreach inst $logic_insts {
  set box [$inst getBBox]
  set index 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$dx > 0 && $dy > 0} {
      lset channel_area $index [expr {[lindex $channel_area $index] + double($dx) * $dy / $dbu / $dbu}]
    }
    incr index
  }
}

set index 0
foreach channel $channels area $channel_area {
  lassign $channel x1 y1 x2 y2
  set size [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  set density [expr {$area / $size}]
  result channel_$index [expr {$density <= $density_limit}] \
    [format "%.1f%% (%.1f of %.1f um2 between banks %d and %d), limit %.1f%%" \
      [expr {100 * $density}] $area $size [expr {2 * $index}] [expr {2 * $index + 1}] \
      [expr {100 * $density_limit}]]
  incr index
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "layout_metrics: $passed passed, $failed failed on [file tail $layout]"
if {$failed > 0} {
  exit 1
}
