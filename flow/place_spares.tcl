# ============================================================================
# place_spares.tcl : spare cell clusters fixed before the clock tree
# ============================================================================

# The caller sources settings/common.tcl and settings/spares.tcl first.
proc place_spare_clusters {list_file} {
  foreach name {macro_halo spare_clusters spare_tiles spare_reach spare_cells spare_tie_cells} {
    if {![info exists ::$name]} {
      error "spares: $name is not set, so the spare settings were not read"
    }
  }
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$::spare_reach * $dbu}]

  # Spares already present
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: [$inst getName] is already in the design"
    }
  }

  # -------------------------------------------------------------------------
  # Excluded areas
  # -------------------------------------------------------------------------

  # The bank band with its channels, and every region (the channel fences,
  # their keep-outs and the write-buffer strip), hold no spares.
  set excluded {}
  set band {}
  set halo [expr {round($::macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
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
  set overlaps_excluded {{excluded x1 y1 x2 y2} {
    foreach rect $excluded {
      lassign $rect u1 v1 u2 v2
      if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} {
        return 1
      }
    }
    return 0
  }}

  # -------------------------------------------------------------------------
  # Cluster points
  # -------------------------------------------------------------------------

  set core [$block getCoreArea]
  set core_x1 [$core xMin]
  set core_y1 [$core yMin]
  lassign $::spare_tiles tile_columns tile_rows
  set tile_width  [expr {double([$core xMax] - $core_x1) / $tile_columns}]
  set tile_height [expr {double([$core yMax] - $core_y1) / $tile_rows}]

  # Each tile collects the area and the centres of its cells, taps and
  # fillers aside
  set tile_cells [dict create]
  set total_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[apply $overlaps_excluded $excluded $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
    set quota [expr {$::spare_clusters * $area / $total_area}]
    set whole [expr {int($quota)}]
    incr assigned $whole
    lappend quotas [list $tile $whole [expr {$quota - $whole}]]
  }
  set quotas [lsort -real -decreasing -index 2 $quotas]
  set counts [dict create]
  set index 0
  foreach entry $quotas {
    lassign $entry tile whole remainder
    if {$index < $::spare_clusters - $assigned} {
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
  if {[llength $points] != $::spare_clusters} {
    error "spares: [llength $points] cluster points for $::spare_clusters clusters"
  }

  # -------------------------------------------------------------------------
  # Free sites
  # -------------------------------------------------------------------------

  # Macros cut the rows, so one height can hold several rows.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }

  # Occupied spans by row
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $core_y1) / $row_height))}]
    set last  [expr {int(ceil(double([$box yMax] - $core_y1) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend occupied [expr {$core_y1 + $index * $row_height}] [list [$box xMin] [$box xMax]]
    }
  }

  # Free spans, cut at excluded areas
  set spans [dict create]
  foreach row $rows {
    lassign $row y x1 x2 orient
    set top [expr {$y + $row_height}]
    set free {}
    set x $x1
    if {[dict exists $occupied $y]} {
      foreach cell [lsort -integer -index 0 [dict get $occupied $y]] {
        lassign $cell left right
        if {$right <= $x1 || $left >= $x2} {
          continue
        }
        if {$left > $x} {
          lappend free [list $x $left]
        }
        set x [expr {max($x, $right)}]
      }
    }
    if {$x < $x2} {
      lappend free [list $x $x2]
    }
    foreach rect $excluded {
      lassign $rect u1 v1 u2 v2
      if {$y >= $v2 || $top <= $v1} {
        continue
      }
      set cut {}
      foreach span $free {
        lassign $span left right
        if {$right <= $u1 || $left >= $u2} {
          lappend cut $span
          continue
        }
        if {$left < $u1} {
          lappend cut [list $left $u1]
        }
        if {$right > $u2} {
          lappend cut [list $u2 $right]
        }
      }
      set free $cut
    }

    # Whole sites
    set kept {}
    foreach span $free {
      lassign $span left right
      set left  [expr {$x1 + (($left - $x1 + $site_width - 1) / $site_width) * $site_width}]
      set right [expr {$x1 + (($right - $x1) / $site_width) * $site_width}]
      if {$right > $left} {
        lappend kept [list $left $right]
      }
    }
    if {[dict exists $spans $y]} {
      set kept [concat [lindex [dict get $spans $y] 1] $kept]
    }
    dict set spans $y [list $orient $kept]
  }

  # -------------------------------------------------------------------------
  # Cluster cells
  # -------------------------------------------------------------------------

  # Each cell, the widest first, takes the free site nearest its cluster's
  # point, with its centre within spare_reach of the point in x and in y.
  # No cell leaves a gap of one site beside it, since the legalizer would
  # have to move it to close the gap.
  set plan {}
  set cluster 0
  foreach point $points {
    lassign $point px py
    set name_prefix [format "spare_%02d" $cluster]
    set cells {}
    foreach {role master level} [concat $::spare_cells $::spare_tie_cells] {
      set lib_master [$db findMaster $master]
      if {$lib_master eq "NULL"} {
        error "spares: no cell $master in the libraries"
      }
      lappend cells [list $role $lib_master $level [$lib_master getWidth]]
    }

    # Nearest site
    foreach cell [lsort -integer -decreasing -index 3 $cells] {
      lassign $cell role lib_master level width
      set gap [expr {2 * $site_width}]
      set best ""
      set best_cost 1e18
      dict for {y entry} $spans {
        set dy [expr {abs($y + $row_height / 2.0 - $py)}]
        if {$dy > $reach} {
          continue
        }
        lassign $entry orient free
        foreach span $free {
          lassign $span left right
          if {$right - $left < $width} {
            continue
          }
          set candidates {}
          if {$right - $left == $width || $right - $left - $width >= $gap} {
            lappend candidates $left [expr {$right - $width}]
          }
          if {$left + $gap <= $right - $width - $gap} {
            set x [expr {round(($px - $width / 2.0 - $left) / $site_width) * $site_width + $left}]
            lappend candidates [expr {max($left + $gap, min($right - $width - $gap, $x))}]
          }
          foreach x $candidates {
            set dx [expr {abs($x + $width / 2.0 - $px)}]
            set cost [expr {$dx + $dy}]
            if {$dx <= $reach && $cost < $best_cost} {
              set best_cost $cost
              set best [list $y $x $orient $span]
            }
          }
        }
      }
      if {$best eq ""} {
        error [format "spares: no free site within %.1f um of (%.1f, %.1f) for %s" \
          $::spare_reach [expr {$px / $dbu}] [expr {$py / $dbu}] [$lib_master getName]]
      }

      # Span split around the cell
      lassign $best y x orient span
      lassign $span left right
      lassign [dict get $spans $y] row_orient free
      set index [lsearch -exact $free $span]
      set split {}
      if {$x > $left} {
        lappend split [list $left $x]
      }
      if {$x + $width < $right} {
        lappend split [list [expr {$x + $width}] $right]
      }
      dict set spans $y [list $row_orient [lreplace $free $index $index {*}$split]]
      lappend plan [list $cluster ${name_prefix}_$role $lib_master $level $x $y $orient]
    }
    incr cluster
  }

  # Cells and tie nets
  set tie_nets [dict create]
  set spare_names [dict create]
  foreach entry $plan {
    lassign $entry cluster name lib_master level x y orient
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set spare_names $name $cluster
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

  # -------------------------------------------------------------------------
  # Legalization of the spares alone
  # -------------------------------------------------------------------------

  # Every other cell is made FIRM for the legalizer and given back its own
  # status after it. A cell without a place would be placed by it, so it
  # stops the stage.
  set others [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spare_names $name]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      error "spares: $name has no place, and legalization would place it"
    }
    dict set others $name [list $inst $status [$inst getLocation] [$inst getOrient]]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  set failed [catch {detailed_placement} message]
  dict for {name entry} $others {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  if {$failed} {
    error "spares: legalization failed: $message"
  }

  # Moved cells
  set moved {}
  dict for {name entry} $others {
    lassign $entry inst status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "spares: legalization moved [llength $moved] other cells, such as [lindex $moved 0]"
  }

  # Cell count
  set expected [expr {$::spare_clusters * ([llength $::spare_cells] + [llength $::spare_tie_cells]) / 3}]
  set found 0
  dict for {name cluster} $spare_names {
    if {[$block findInst $name] ne "NULL"} {
      incr found
    }
  }
  if {[llength $plan] != $expected || $found != $expected} {
    error "spares: [llength $plan] cells planned and $found placed, against $expected"
  }

  # Reach and excluded areas after legalization
  set farthest 0.0
  set farthest_name ""
  set spare_area 0.0
  foreach entry $plan {
    lassign $entry cluster name lib_master
    lassign [lindex $points $cluster] px py
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $px)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $py)}]
    if {$dx > $reach || $dy > $reach} {
      error [format "spares: %s stands %.1f um by %.1f um from its point, beyond %.1f um" \
        $name [expr {$dx / $dbu}] [expr {$dy / $dbu}] $::spare_reach]
    }
    if {[apply $overlaps_excluded $excluded [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      error "spares: $name lies in the bank band or a region"
    }
    set distance [expr {hypot($dx, $dy) / $dbu}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
    set spare_area [expr {$spare_area + double([$lib_master getWidth]) * [$lib_master getHeight] / $dbu / $dbu}]
    $inst setPlacementStatus FIRM
  }

  # -------------------------------------------------------------------------
  # Supplies, protection and checks
  # -------------------------------------------------------------------------

  global_connect

  # Every spare but the flop is dont_touch. Without it, the tree builder gave
  # each tied input a tie cell of its own (840 for 30 clusters). The flop is
  # left off because a dont_touch flop can stop the tree builder (ODB-0370).
  foreach entry $plan {
    lassign $entry cluster name lib_master
    set clocked 0
    foreach mterm [$lib_master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      set_dont_touch [get_cells $name]
    }
  }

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

  # Placement check
  if {[catch {check_placement -verbose} message]} {
    error "spares: placement check failed: $message"
  }

  # -------------------------------------------------------------------------
  # Spare list and summary
  # -------------------------------------------------------------------------

  file mkdir [file dirname $list_file]
  set channel [open $list_file w]
  puts $channel "# D0 spare cells, written by flow/place_spares.tcl"
  puts $channel [format "# %-7s %-20s %-24s %9s %9s" cluster instance cell x_um y_um]
  foreach entry [lsort -index 1 $plan] {
    lassign $entry cluster name lib_master
    lassign [[$block findInst $name] getLocation] x y
    puts $channel [format "  %-7d %-20s %-24s %9.3f %9.3f" $cluster $name [$lib_master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $channel

  puts [format "spares: %d clusters, %d cells, %.1f um2, %d tie nets" \
    $::spare_clusters [llength $plan] $spare_area [dict size $tie_nets]]
  puts [format "spares: farthest cell %.2f um from its point (%s), no other cell moved" $farthest $farthest_name]
  foreach point $points {
    lassign $point x y
    puts [format "spares: cluster point (%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
