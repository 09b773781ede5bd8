# ============================================================================
# spares.tcl : spare cell clusters placed on B0's filler sites
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl
source [file dirname [info script]]/settings/spares.tcl

set c0_dir $::env(C0_DIR)
file mkdir $c0_dir

read_db $pnr_dir/eco.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc is_filler {inst} {
  expr {[lsearch -exact $::filler_cells [[$inst getMaster] getName]] >= 0}
}

# ---------------------------------------------------------------------------
# Standard-cell area
# ---------------------------------------------------------------------------

# The bank band with its channels, and every region (the channel fences,
# their keep-outs and the write-buffer strip), hold no spares.
set excluded {}
set band {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set rect [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {$band eq ""} {
    set band $rect
  } else {
    lassign $band x1 y1 x2 y2
    lassign $rect u1 v1 u2 v2
    set band [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
  }
}
lappend excluded $band
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside_excluded {x1 y1 x2 y2} {
  foreach rect $::excluded {
    lassign $rect u1 v1 u2 v2
    if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Cluster points
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
lassign $spare_tiles tile_columns tile_rows
set tile_width  [expr {double($core_x2 - $core_x1) / $tile_columns}]
set tile_height [expr {double($core_y2 - $core_y1) / $tile_rows}]

# Each tile collects the area and the centres of its cells, taps and
# fillers aside
set tile_cells [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $inst] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[inside_excluded $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set column [expr {min($tile_columns - 1, int(($x - $core_x1) / $tile_width))}]
  set row    [expr {min($tile_rows - 1, int(($y - $core_y1) / $tile_height))}]
  dict lappend tile_cells "$column $row" [list $x $y $area]
  set total_area [expr {$total_area + $area}]
}

# Clusters by largest remainder of each tile's share of the area
set quotas {}
set assigned 0
dict for {tile cells} $tile_cells {
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [lindex $cell 2]}]
  }
  set quota [expr {$spare_clusters * $area / $total_area}]
  set whole [expr {int($quota)}]
  incr assigned $whole
  lappend quotas [list $tile $whole [expr {$quota - $whole}]]
}
set quotas [lsort -real -decreasing -index 2 $quotas]
set counts [dict create]
set index 0
foreach entry $quotas {
  lassign $entry tile whole remainder
  if {$index < $spare_clusters - $assigned} {
    incr whole
  }
  incr index
  if {$whole > 0} {
    dict set counts $tile $whole
  }
}

# A tile with several clusters splits its cells by x into parts of equal
# area, and each cluster stands at the centroid of its part.
set points {}
foreach tile [lsort -dictionary [dict keys $counts]] {
  set count [dict get $counts $tile]
  set cells [lsort -real -index 0 [dict get $tile_cells $tile]]
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [lindex $cell 2]}]
  }
  set part 0
  set sum_area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set done 0.0
  foreach cell $cells {
    lassign $cell x y cell_area
    set sum_area [expr {$sum_area + $cell_area}]
    set sum_x [expr {$sum_x + $x * $cell_area}]
    set sum_y [expr {$sum_y + $y * $cell_area}]
    set done [expr {$done + $cell_area}]
    if {$done >= ($part + 1) * $area / $count - 1e-9} {
      lappend points [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
      incr part
      set sum_area 0.0
      set sum_x 0.0
      set sum_y 0.0
    }
  }
}
if {[llength $points] != $spare_clusters} {
  error "spares: [llength $points] cluster points for $spare_clusters clusters"
}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------

# B0 is filled, so the free spans of a row are its filler runs. Macros
# cut the rows, so one height can hold several rows.
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 0]}]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

set spans [dict create]
foreach row $rows {
  lassign $row y x1 x2 orient top
  set cells {}
  if {[dict exists $occupied $y]} {
    foreach cell [lsort -integer -index 0 [dict get $occupied $y]] {
      lassign $cell left right
      if {$right > $x1 && $left < $x2} {
        lappend cells $cell
      }
    }
  }
  set free {}
  set x $x1
  foreach cell $cells {
    lassign $cell left right
    if {$left > $x} {
      lappend free [list $x $left]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $x2} {
    lappend free [list $x $x2]
  }
  set kept {}
  foreach span $free {
    lassign $span left right
    if {![inside_excluded $left $y $right $top]} {
      lappend kept $span
    }
  }
  if {[dict exists $spans $y]} {
    set kept [concat [lindex [dict get $spans $y] 1] $kept]
  }
  dict set spans $y [list $orient $kept]
}

# Sites where the held wiring shut in a pin of an earlier placement
if {[info exists ::env(C0_BLOCKED)] && [file exists $::env(C0_BLOCKED)]} {
  set file [open $::env(C0_BLOCKED)]
  set blocked_count 0
  foreach line [split [read $file] \n] {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line name cut_left y cut_right
    lassign [dict get $spans $y] orient free
    set kept {}
    foreach span $free {
      lassign $span left right
      if {$cut_right <= $left || $cut_left >= $right} {
        lappend kept $span
        continue
      }
      if {$cut_left > $left} {
        lappend kept [list $left $cut_left]
      }
      if {$cut_right < $right} {
        lappend kept [list $cut_right $right]
      }
    }
    dict set spans $y [list $orient $kept]
    incr blocked_count
  }
  close $file
  puts "spares: $blocked_count sites taken out, where pins had no access"
}

# ---------------------------------------------------------------------------
# Held M2 wiring
# ---------------------------------------------------------------------------

# The flop has M2 shapes of its own, which B0's M2 wires over a filler run
# would short. Those wires are collected by row, and a flop takes only a
# site that they leave clear.
set m2_clearance 40
set m2_rows [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set y1 [$shape yMin]
    set y2 [$shape yMax]
    set first [expr {($y1 - $m2_clearance - $core_y1) / $row_height}]
    set last  [expr {($y2 + $m2_clearance - $core_y1) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend m2_rows [expr {$core_y1 + $row * $row_height}] [list [$shape xMin] $y1 [$shape xMax] $y2]
    }
  }
}

proc m2_obstructions {lib_master} {
  set rects {}
  foreach box [$lib_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rects
}

proc m2_clear {rects x y orient} {
  if {[llength $rects] == 0} {
    return 1
  }
  if {![dict exists $::m2_rows $y]} {
    return 1
  }
  set margin $::m2_clearance
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$orient eq "MX"} {
      lassign [list [expr {$::row_height - $y2}] [expr {$::row_height - $y1}]] y1 y2
    }
    set x1 [expr {$x + $x1 - $margin}]
    set x2 [expr {$x + $x2 + $margin}]
    set y1 [expr {$y + $y1 - $margin}]
    set y2 [expr {$y + $y2 + $margin}]
    foreach wire [dict get $::m2_rows $y] {
      lassign $wire u1 v1 u2 v2
      if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} {
        return 0
      }
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Cluster cells
# ---------------------------------------------------------------------------

# Each cell, the widest first, takes the free site nearest its cluster's
# point. A span that a cell takes is split around it.
proc take_site {point lib_master} {
  lassign $point px py
  set width [$lib_master getWidth]
  set rects [m2_obstructions $lib_master]
  set reach [expr {$::spare_reach * $::dbu}]
  set best ""
  set best_cost 1e18
  dict for {y entry} $::spans {
    set dy [expr {abs($y + $::row_height / 2.0 - $py)}]
    if {$dy > $reach} {
      continue
    }
    lassign $entry orient free
    foreach span $free {
      lassign $span left right
      if {$right - $left < $width} {
        continue
      }
      set x [expr {round(($px - $width / 2.0 - $left) / $::site_width) * $::site_width + $left}]
      set x [expr {max($left, min($right - $width, $x))}]
      set sites [expr {($right - $width - $left) / $::site_width}]
      set start [expr {($x - $left) / $::site_width}]
      for {set step 0} {$step <= 2 * $sites} {incr step} {
        set site [expr {$step % 2 ? $start - ($step + 1) / 2 : $start + $step / 2}]
        if {$site < 0 || $site > $sites} {
          continue
        }
        set x [expr {$left + $site * $::site_width}]
        set cost [expr {abs($x + $width / 2.0 - $px) + $dy}]
        if {$cost >= $best_cost} {
          continue
        }
        if {[m2_clear $rects $x $y $orient]} {
          set best_cost $cost
          set best [list $y $x $orient $span]
          break
        }
      }
    }
  }
  if {$best eq "" || $best_cost > 2 * $reach} {
    error "spares: no free site within reach of [format {(%.1f, %.1f)} [um $px] [um $py]] for [$lib_master getName]"
  }
  lassign $best y x orient span
  lassign $span left right
  lassign [dict get $::spans $y] row_orient free
  set index [lsearch -exact $free $span]
  set split {}
  if {$x > $left} {
    lappend split [list $left $x]
  }
  if {$x + $width < $right} {
    lappend split [list [expr {$x + $width}] $right]
  }
  set free [lreplace $free $index $index {*}$split]
  dict set ::spans $y [list $row_orient $free]
  return [list $x $y $orient]
}

set db [ord::get_db]
set plan {}
set cluster 0
foreach point $points {
  set name_prefix [format "spare_%02d" $cluster]
  set cells {}
  foreach {role master level} [concat $spare_cells $spare_tie_cells] {
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
      error "spares: no cell $master in the libraries"
    }
    lappend cells [list $role $lib_master $level [$lib_master getWidth]]
  }
  foreach cell [lsort -integer -decreasing -index 3 $cells] {
    lassign $cell role lib_master level width
    lassign [take_site $point $lib_master] x y orient
    lappend plan [list $cluster ${name_prefix}_$role $lib_master $level $x $y $orient]
  }
  incr cluster
}

# ---------------------------------------------------------------------------
# Fillers out, spares in
# ---------------------------------------------------------------------------

set removed {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $plan {
    lassign $entry cluster name lib_master level x y orient
    if {[$box yMin] == $y && [$box xMin] < $x + [$lib_master getWidth] && [$box xMax] > $x} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}

set tie_nets [dict create]
foreach entry $plan {
  lassign $entry cluster name lib_master level x y orient
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach level_name {lo hi} {
    set net_name [format "spare_%02d_tie_%s" $cluster $level_name]
    if {![dict exists $tie_nets $net_name]} {
      dict set tie_nets $net_name [odb::dbNet_create $block $net_name]
    }
  }
}

# Tie cells drive their level, and every other input takes its cell's
foreach entry $plan {
  lassign $entry cluster name lib_master level x y orient
  set inst [$block findInst $name]
  set net [dict get $tie_nets [format "spare_%02d_tie_%s" $cluster $level]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set tie_output [expr {[string match TIE* [$lib_master getName]] && [$mterm getIoType] eq "OUTPUT"}]
    if {[$mterm getIoType] eq "INPUT" || $tie_output} {
      $iterm connect $net
    }
  }
}

filler_placement -prefix $spare_filler_prefix $filler_cells
global_connect
check_placement -verbose

# Every tie net has its driver and at least one load
dict for {net_name net} $tie_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "spares: $net_name has $drivers drivers and $loads loads"
  }
}

# ---------------------------------------------------------------------------
# Spare list and views
# ---------------------------------------------------------------------------

set list_file [open $c0_dir/c0_spares.txt w]
puts $list_file "# C0 spare cells, written by flow/spares.tcl"
puts $list_file [format "# %-7s %-20s %-24s %9s %9s" cluster instance cell x_um y_um]
set spare_area 0.0
foreach entry [lsort -index 1 $plan] {
  lassign $entry cluster name lib_master level x y orient
  puts $list_file [format "  %-7d %-20s %-24s %9.3f %9.3f" $cluster $name [$lib_master getName] [um $x] [um $y]]
  set spare_area [expr {$spare_area + [um [$lib_master getWidth]] * [um [$lib_master getHeight]]}]
}
close $list_file

set net_file [open $c0_dir/c0_tie_nets.txt w]
foreach net_name [lsort [dict keys $tie_nets]] {
  puts $net_file $net_name
}
close $net_file

set filler_file [open $c0_dir/c0_removed_fillers.txt w]
foreach name [lsort -dictionary $removed] {
  puts $filler_file $name
}
close $filler_file

puts [format "spares: %d clusters, %d cells, %.1f um2, %d tie nets, %d fillers removed" \
  $spare_clusters [llength $plan] $spare_area [dict size $tie_nets] [llength $removed]]
foreach point $points {
  lassign $point x y
  puts [format "spares: cluster point (%.1f, %.1f)" [um $x] [um $y]]
}

write_def $c0_dir/c0_placed.def
