# ============================================================================
# eco.tcl : hold and transition ECO of the B0 stepping
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
source [file dirname [info script]]/settings/finish.tcl
source [file dirname [info script]]/settings/eco.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

open_stage_corners finish
set ::clock_tree_built 1
read_constraints $::env(SDC_FLOW_B0)
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# ---------------------------------------------------------------------------
# A0 cells
# ---------------------------------------------------------------------------

proc is_filler {inst} {
  expr {[lsearch -exact $::filler_cells [[$inst getMaster] getName]] >= 0}
}

set block [ord::get_db_block]
set a0_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The clock tree is frozen, so its buffers and gates are locked while the
# repairs run. Repair legalizes its new cells at once and would otherwise
# shift them along the row.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend clock_cells $inst
    }
  }
}
puts "eco: [llength $clock_cells] clock tree cells locked during the repairs"

# The scan_en tree is dont_touch from scan stitching on, so that the
# layout's repairs keep its clusters. It carries data, not clock, so B0's
# transition limit must reach it: one of its nets, 28 um long with 16
# loads, met A0's 150 ps at 113 ps and is over B0's 110 ps.
set scan_en_tree 0
foreach inst [$block getInsts] {
  if {[string match scan_en_l* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
    incr scan_en_tree
  }
}
puts "eco: $scan_en_tree scan_en tree buffers and their nets opened to the repairs"

# ---------------------------------------------------------------------------
# Checks between passes
# ---------------------------------------------------------------------------

proc pin_net {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  get_nets -of_objects $object
}

# Pins over their transition limit, read from the timer's report. Pins on
# clock nets are held to the tighter clock limit and reported apart.
proc slew_violators {report_file} {
  report_check_types -max_slew -violators > $report_file
  set data {}
  set clock {}
  set file [open $report_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      set net [sta::sta_to_db_net [pin_net $pin]]
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock $pin
      } else {
        lappend data [list $pin $slew]
      }
    }
  }
  close $file
  return [list $data $clock]
}

proc hold_ends_under_margin {} {
  llength [find_timing_paths -path_delay min -slack_max $::eco_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc route_changes {step} {
  set drc_report $::eco_dir/${step}_drc.rpt
  file delete -force $drc_report
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::signal_bottom_layer \
    -top_routing_layer $::signal_top_layer \
    -droute_end_iter $::route_iterations \
    -or_seed $::route_seed \
    -verbose 1
  if {![file exists $drc_report]} {
    error "eco: the router wrote no report of its markers in $step"
  }
  set file [open $drc_report]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    write_db $::pnr_dir/eco_failed.odb
    error "eco: $markers routing markers remain after $step"
  }
}

# ---------------------------------------------------------------------------
# Repair passes
# ---------------------------------------------------------------------------

# Each pass times the extracted routes, repairs, and routes again only the
# nets that the repair touched, so that the A0 wires stay where they are.
# Hold is repaired only where an end is under the margin, because the
# repair also pads ends that meet it narrowly.
proc eco_pass {pass slew_margin} {
  extract_parasitics -for_timing
  lassign [slew_violators $::eco_dir/pass${pass}_slew.rpt] data clock
  set hold_ends [hold_ends_under_margin]
  puts "eco: pass $pass starts with [llength $data] data and [llength $clock] clock pins over their limits, $hold_ends hold ends under the margin"

  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  if {$hold_ends > 0} {
    set before [hold_buffer_count]
    repair_timing -hold -hold_margin $::eco_hold_margin
    puts "eco: pass $pass added [expr {[hold_buffer_count] - $before}] hold buffers"
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::eco_dir/pass${pass}_congestion.rpt
  route_changes pass$pass
}

remove_fillers
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}
set pass 0
foreach slew_margin $eco_slew_margins {
  eco_pass [incr pass] $slew_margin
}

# ---------------------------------------------------------------------------
# Remaining transition misses
# ---------------------------------------------------------------------------

# A rerouted net that still misses the limit has most often taken a long
# way round the crowded rows under the write-buffer strip. Its driver is
# made stronger and its wire is taken off, so that it is routed afresh.
proc stronger_cell {master} {
  if {![regexp {^(.+)x(\d*p?\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> base drive suffix vt]} {
    return ""
  }
  set current [string map {p .} $drive]
  set best ""
  set best_drive 1e9
  foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${base}x(\\d*p?\\d+)f?_ASAP7_75t_$vt\$" $name -> other]} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set other [string map {p .} $other]
    if {!$barred && $other >= 2 * $current && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# The mending rounds read OpenROAD's extraction of the layout, which
# sign-off runs too. The router's own extraction read a few long nets into
# the SRAMs up to 9 ps lower, and four of them then missed at sign-off by
# up to 1 ps.
set extract_script [file normalize [file join [file dirname [info script]] .. scripts extract.tcl]]

proc read_signoff_parasitics {step} {
  set def  $::eco_dir/${step}.def
  set spef $::eco_dir/${step}.spef
  write_def $def
  exec env CLOCK_LAYOUT=$def CLOCK_SPEF=$spef openroad -no_splash -exit $::extract_script \
    > $::eco_dir/${step}_extract.log 2>@1
  read_spef $spef
}

# The mending rounds hold data pins to the limit less a margin, because
# sign-off's timer read one pin of run r14 at 110.1 ps that OpenROAD's
# had within 110. The limit is read from the B0 constraints.
set sdc_file [open $::env(SDC_FLOW_B0)]
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $sdc_file] -> data_slew_limit]} {
  error "eco: no data transition limit in [file tail $::env(SDC_FLOW_B0)]"
}
close $sdc_file

proc mend_transition {round} {
  read_signoff_parasitics mend$round
  set_max_transition [expr {$::data_slew_limit - $::eco_mend_margin}] [current_design]
  lassign [slew_violators $::eco_dir/mend${round}_slew.rpt] data clock
  set_max_transition $::data_slew_limit [current_design]
  puts "eco: mend $round starts with [llength $data] data pins over the limit"
  if {[llength $data] == 0} {
    return 0
  }

  global_route -start_incremental
  set nets [dict create]
  foreach entry $data {
    set net [pin_net [lindex $entry 0]]
    dict set nets [get_full_name $net] $net
  }
  dict for {net_name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      set stronger [stronger_cell $master]
      if {$stronger ne "" && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        replace_cell $inst $stronger
        puts "eco: mend $round, [get_full_name $inst] $master -> $stronger for $net_name"
      }
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::eco_dir/mend${round}_congestion.rpt
  route_changes mend$round
  return [llength $data]
}

for {set round 1} {$round <= $eco_mend_rounds} {incr round} {
  if {[mend_transition $round] == 0} {
    break
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins eco

# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------

proc place_text {x y} {
  format "%.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set added {}
set resized {}
set displaced {}
set removed {}
set b0_names [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  dict set b0_names $name 1
  lassign [$inst getLocation] x y
  if {![dict exists $a0_cells $name]} {
    lappend added [list $name $master [place_text $x $y]]
    continue
  }
  lassign [dict get $a0_cells $name] a0_master a0_x a0_y
  if {$master ne $a0_master} {
    lappend resized [list $name "$a0_master -> $master"]
  } elseif {$x != $a0_x || $y != $a0_y} {
    lappend displaced [list $name "$master [place_text $a0_x $a0_y] -> [place_text $x $y]"]
  }
}
dict for {name record} $a0_cells {
  if {![dict exists $b0_names $name]} {
    lappend removed [list $name [lindex $record 0]]
  }
}

set a0_count [dict size $a0_cells]
set changed_pct   [expr {100.0 * ([llength $added] + [llength $resized]) / $a0_count}]
set displaced_pct [expr {100.0 * [llength $displaced] / $a0_count}]

set list_file [open $eco_dir/b0_changes.txt w]
puts $list_file "# B0 changes against A0, written by flow/eco.tcl"
foreach {kind entries} [list added $added resized $resized displaced $displaced removed $removed] {
  foreach entry [lsort -index 0 $entries] {
    puts $list_file [format "%-10s %-48s %s" $kind [lindex $entry 0] [join [lrange $entry 1 end]]]
  }
}
close $list_file

set summary [format "eco: of %d A0 cells, %d added, %d resized (%.2f%%, limit %.1f%%), %d displaced (%.2f%%, limit %.1f%%), %d removed" \
  $a0_count [llength $added] [llength $resized] $changed_pct $eco_changed_limit \
  [llength $displaced] $displaced_pct $eco_displaced_limit [llength $removed]]
puts $summary

# ---------------------------------------------------------------------------
# Views and timing
# ---------------------------------------------------------------------------

write_db $pnr_dir/eco.odb.tmp
file rename -force $pnr_dir/eco.odb.tmp $pnr_dir/eco.odb
write_def $eco_dir/b0.def
write_verilog -remove_cells $filler_cells $eco_dir/b0.v

extract_parasitics -for_timing
lassign [slew_violators $eco_dir/b0_slew.rpt] data clock
puts "eco: [llength $data] data and [llength $clock] clock pins over their limits at the end"
report_stage eco [list data_slew_misses [llength $data] clock_slew_misses [llength $clock]]

if {$changed_pct > $eco_changed_limit || $displaced_pct > $eco_displaced_limit || [llength $removed] > 0} {
  error "eco: the changes exceed the limits of the stepping"
}
