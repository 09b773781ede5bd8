# ============================================================================
# scan_stitch.tcl : scan chains by location and scan_en tree
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/scan_stitch.tcl
grade_settings scan_stitch

open_stage global_place
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Scan flops by location
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match $reset_sync_pattern [$inst getName]]} {
    error "scan_stitch: reset synchronizer flop [$inst getName] was swapped"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}

# Chains take vertical strips of equal flop count from west to east. Each
# chain climbs the west half of its strip and comes down the east half, so
# it starts and ends near the scan pins on the south edge.
proc serpentine {points band_height upward} {
  set bands [dict create]
  foreach point $points {
    dict lappend bands [expr {int([lindex $point 1] / $band_height)}] $point
  }
  set order {}
  set band_keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set band_keys [lreverse $band_keys]
  }
  set east 1
  foreach key $band_keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Within a chain the flops of each clock gate, and those of the free tree,
# follow one another in a single run. A chain by location alone changed
# branch at most links, and the skew between gated and free branches left
# 700 shift paths short of hold after the tree.
proc clock_runs {members} {
  set runs [dict create]
  foreach inst $members {
    dict lappend runs [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [concat {*}[dict values $runs]]
}

set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(10.0 * $dbu)}]
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $strip $half end] $band_height 0]]
  lappend chains [clock_runs [lmap point $order {lindex $point 2}]]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# ASAP7 scan flops have only QN, so each link inverts the shifted data.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc remove_unused_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    return 0
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  return 1
}

set removed_ties 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  [[lindex $members 0] findITerm SI] connect $in_net

  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    [[lindex $members $index] findITerm SI] connect [output_net $previous]
  }

  # The RTL ties each scan output low, often through a port buffer. Such a
  # buffer is kept and fed from the chain's last flop, and the tie goes
  # once nothing else uses it.
  set tail_net [output_net [lindex $members end]]
  set out_net [$scan_out getNet]
  set driver "NULL"
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [is_repeater $driver]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set tie_net [$input getNet]
    $input connect $tail_net
  } else {
    set tie_net $out_net
    $scan_out disconnect
    $scan_out connect $tail_net
  }
  incr removed_ties [remove_unused_tie $tie_net]
  puts "scan_stitch: chain $chain has [llength $members] flops"
}
puts "scan_stitch: $removed_ties tie cells removed"

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------

# Leaf buffers drive small clusters found by recursive bisection, and a
# second level drives the leaves. Both levels are kept from timing repair,
# which would otherwise fold them into its own buffering, and only the net
# from the port stays free. Pins are clustered within their placement group,
# and each buffer joins the group of its pins. A buffer of the channel
# registers that stood outside the fence was legalized to the channel
# mouth, where twenty of them crowded the routing and drove SE pins at up
# to 300 ps.
proc bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat \
    [bisect [lrange $points 0 [expr {$half - 1}]] $size] \
    [bisect [lrange $points $half end] $size]]
}

# Clock gates are dont_touch, so their test enables are moved with the
# mark lifted for a moment.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
}

set buffer_master [$db findMaster $scan_en_buffer]
set buffer_count 0
set tree_cells {}
proc add_tree_level {parent_net size level} {
  set groups [dict create]
  foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      dict lappend groups [$inst getGroup] [list $x $y $iterm]
    }
  }
  set clusters {}
  dict for {group points} $groups {
    foreach cluster [bisect $points $size] {
      lappend clusters [list $group $cluster]
    }
  }
  foreach entry $clusters {
    lassign $entry group cluster
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set name scan_en_l${level}_$::buffer_count
    incr ::buffer_count
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    foreach point $cluster {
      connect_pin [lindex $point 2] $net
    }
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    lappend ::tree_cells $buffer $net
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
  }
}

# Placement may already have buffered the clock gates' test enables. Every
# SE pin is put back on the port net and the buffers left without loads go.
set scan_en_net [[$block findBTerm scan_en] getNet]
set stale {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  while {$net ne "NULL" && $net ne $scan_en_net} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      break
    }
    dict set stale [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  connect_pin $enable $scan_en_net
}

set removed 1
while {$removed} {
  set removed 0
  foreach name [dict keys $stale] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}

add_tree_level $scan_en_net $scan_en_cluster 1
add_tree_level $scan_en_net $scan_en_cluster 2
puts "scan_stitch: $buffer_count scan_en buffers"

global_connect
check_supply_pins scan_stitch
foreach object $tree_cells {
  $object setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------------

# The flow's constraints leave scan_en free, so the new shift paths into
# every SI pin are timed and must all be constrained.
read_constraints $::env(SDC_FLOW)
check_endpoints scan_stitch

save_stage scan_stitch
