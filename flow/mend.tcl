# ============================================================================
# mend.tcl : transition mending of a routed layout, for the route stage
# ============================================================================

# Sourced by route.tcl after the detailed route when the settings give
# mend_rounds (a grade; A0 sets none). Each round reads OpenROAD's
# extraction of the layout, which sign-off and the transition checks run
# too, and holds every data pin to the constraints' limit less mend_margin
# (ps). A net over it has most often taken a long way round a crowded
# region: its driver is made at least twice as strong, or, if it is the
# strongest of its kind, a buffer (mend_buffer) takes over the late loads,
# and the net's wire is taken off so that it is routed afresh. Cells of the clock tree are left as they
# are, and the limit of clock nets is the tree's own.

set mend_dir $pnr_dir/mend
file mkdir $mend_dir
set mend_extract_script [file normalize [file join [file dirname [info script]] .. scripts extract.tcl]]

proc mend_pin_net {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  get_nets -of_objects $object
}

# Data pins over their limit, read from the timer's report
proc mend_violators {report_file} {
  report_check_types -max_slew -violators > $report_file
  set data {}
  set file [open $report_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      set net [sta::sta_to_db_net [mend_pin_net $pin]]
      if {[$net getSigType] ne "CLOCK"} {
        lappend data [list $pin $slew]
      }
    }
  }
  close $file
  return $data
}

# The next drive strength of the same cell and threshold voltage, at least
# twice the present one
proc mend_stronger_cell {master} {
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

proc mend_read_parasitics {step} {
  set def  $::mend_dir/${step}.def
  set spef $::mend_dir/${step}.spef
  write_def $def
  exec env CLOCK_LAYOUT=$def CLOCK_SPEF=$spef openroad -no_splash -exit $::mend_extract_script \
    > $::mend_dir/${step}_extract.log 2>@1
  read_spef $spef
}

proc mend_route {step} {
  set drc_report $::mend_dir/${step}_drc.rpt
  file delete -force $drc_report
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::signal_bottom_layer \
    -top_routing_layer $::signal_top_layer \
    -droute_end_iter $::route_iterations \
    -or_seed $::route_seed \
    -verbose 1
  if {![file exists $drc_report]} {
    error "route: the router wrote no report of its markers in $step"
  }
  set file [open $drc_report]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    write_db $::pnr_dir/route_failed.odb
    error "route: $markers routing markers remain after $step"
  }
}

proc mend_round {round} {
  set limit [design_max_transition]
  mend_read_parasitics mend$round
  set_max_transition [expr {$limit - $::mend_margin}] [current_design]
  set data [mend_violators $::mend_dir/mend${round}_slew.rpt]
  set_max_transition $limit [current_design]
  puts "route: mend $round starts with [llength $data] data pins over [expr {$limit - $::mend_margin}] ps"
  if {[llength $data] == 0} {
    return 0
  }

  global_route -start_incremental
  set nets [dict create]
  set loads [dict create]
  foreach entry $data {
    set pin [lindex $entry 0]
    set net [mend_pin_net $pin]
    dict set nets [get_full_name $net] $net
    # A driver's own output over the limit stands for all of its loads.
    set object [get_pins -quiet $pin]
    if {$object ne "" && [get_property $object direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict lappend loads [get_full_name $net] [get_full_name $load]
      }
    } else {
      dict lappend loads [get_full_name $net] $pin
    }
  }
  dict for {net_name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set stronger ""
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      set stronger [mend_stronger_cell $master]
      if {$stronger ne ""} {
        # A port buffer or a scan_en tree buffer is kept from repair, and
        # stays a buffer of its place when it is made stronger.
        set db_inst [sta::sta_to_db_inst $inst]
        set keep [$db_inst isDoNotTouch]
        $db_inst setDoNotTouch 0
        replace_cell $inst $stronger
        $db_inst setDoNotTouch $keep
        puts "route: mend $round, [get_full_name $inst] $master -> $stronger for $net_name"
      }
    }
    # A driver that is already the strongest of its kind drives a wire too
    # long for it: a buffer halfway between it and the late loads takes
    # them over. A buffer among the loads left the long wire on its own
    # input (116.5 ps there after two rounds, run r21).
    if {$stronger eq "" && [llength $driver] == 1} {
      set pins [lsort -unique [dict get $loads $net_name]]
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {($sum_x / [llength $pins] + $driver_x) / 2 / $dbu}] \
        [expr {($sum_y / [llength $pins] + $driver_y) / 2 / $dbu}]]
      insert_buffer -buffer_cell $::mend_buffer -load_pins [get_pins $pins] -location $location \
        -buffer_name mend_buffer -net_name mend_net
      puts "route: mend $round, buffer before [llength $pins] loads of $net_name"
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::mend_dir/mend${round}_congestion.rpt
  mend_route mend$round
  return [llength $data]
}

# The clock tree stays where it stands while cells move aside.
set mend_clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend mend_clock_cells $inst
      }
      break
    }
  }
}

set mend_left -1
for {set round 1} {$round <= $mend_rounds} {incr round} {
  set mend_left [mend_round $round]
  if {$mend_left == 0} {
    break
  }
}
foreach inst $mend_clock_cells {
  $inst setPlacementStatus PLACED
}
if {$mend_left != 0} {
  set limit [design_max_transition]
  mend_read_parasitics mend_last
  set_max_transition [expr {$limit - $mend_margin}] [current_design]
  set data [mend_violators $mend_dir/mend_last_slew.rpt]
  set_max_transition $limit [current_design]
  puts "route: after $mend_rounds mending rounds [llength $data] data pins stay over [expr {$limit - $mend_margin}] ps"
}
