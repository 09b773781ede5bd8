# ============================================================================
# held_route.tcl : route listed nets with every other wire held
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl

set input_def  $::env(HELD_DEF)
set output_def $::env(HELD_OUTPUT)
set work_dir   $::env(HELD_DIR)
file mkdir $work_dir

# A scratch session read from the DEF, which is thrown away once the
# listed nets' wiring has been written out
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]

set route_nets [dict create]
set route_pins [dict create]
set file [open $::env(HELD_NETS)]
foreach name [split [read $file] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held_route: no net $name in [file tail $input_def]"
  }
  dict set route_nets $name $net
  foreach iterm [$net getITerms] {
    dict set route_pins [[$iterm getInst] getName] 1
  }
}
close $file

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------

# The router moves neighbouring wires and clock trunks of routed nets
# whatever their wire type, so every other net is made special, with its
# shapes as special wires, which the router takes as they stand.
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $route_nets [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held_route: [dict size $route_nets] nets to route, $held nets held as special wiring"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $route_adjustment
global_route -congestion_report_file $work_dir/congestion.rpt -verbose

set drc_report $work_dir/drc.rpt
file delete -force $drc_report
# Cells of the listed nets that the router could not reach or route
# cleanly are written out with their places, so that they can be placed
# again elsewhere.
proc block_sites {names} {
  if {[llength $names] == 0 || ![info exists ::env(HELD_BLOCKED)]} {
    return
  }
  set blocked [open $::env(HELD_BLOCKED) a]
  foreach name [lsort -unique $names] {
    set box [[$::block findInst $name] getBBox]
    puts $blocked [format "%s %d %d %d" $name [$box xMin] [$box yMin] [$box xMax]]
  }
  close $blocked
}

set route_command [list detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $route_iterations \
  -or_seed $route_seed \
  -verbose 1]

if {[catch {tee -variable route_log $route_command} message]} {
  set names {}
  foreach {match name} [regexp -all -inline {No access point for (\S+)/\S+ } $route_log] {
    lappend names $name
  }
  if {[llength $names] == 0} {
    error $message
  }
  foreach name $names {
    if {![dict exists $route_pins $name]} {
      error "held_route: $name has a pin without an access point and is not on a listed net"
    }
  }
  block_sites $names
  error "held_route: [llength [lsort -unique $names]] cells have pins without an access point"
}
if {![file exists $drc_report]} {
  error "held_route: the router wrote no report of its markers"
}
set file [open $drc_report]
set report [read $file]
close $file
set markers [regexp -all {violation type:} $report]
if {$markers > 0} {
  set names {}
  foreach {match name} [regexp -all -inline {inst:(\S+)} $report] {
    if {[dict exists $route_pins $name]} {
      lappend names $name
    }
  }

  # A spare within reach of a marker is blocked too, since the held wires
  # most often hem in the pins of a cell that the listed nets join
  set reach [expr {3.0 * [$block getDbUnitsPerMicron]}]
  set spares {}
  dict for {name value} $route_pins {
    if {[string match spare_* $name]} {
      lappend spares [list $name [[$block findInst $name] getBBox]]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $report] {
    foreach spare $spares {
      lassign $spare name box
      if {[$box xMin] - $reach < $x2 * $dbu && [$box xMax] + $reach > $x1 * $dbu
          && [$box yMin] - $reach < $y2 * $dbu && [$box yMax] + $reach > $y1 * $dbu} {
        lappend names $name
      }
    }
  }

  # A marker between two listed signal nets away from any spare, such as
  # wires of a change that crowd one track, leaves out the spares on those
  # nets, so that the next attempt takes other spares and other paths. Tie
  # nets join a whole cluster and are left to the rule above.
  foreach {match source} [regexp -all -inline {srcs: ([^\n]*)} $report] {
    set listed {}
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $source] {
      if {[dict exists $route_nets $net_name] && ![string match spare_*_tie_* $net_name]} {
        lappend listed $net_name
      }
    }
    if {[llength [lsort -unique $listed]] < 2} {
      continue
    }
    foreach net_name $listed {
      foreach iterm [[dict get $route_nets $net_name] getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match spare_* $name]} {
          lappend names $name
        }
      }
    }
  }
  block_sites $names
  error "held_route: $markers routing markers remain, [llength [lsort -unique $names]] cells of listed nets among them"
}

# Every listed net is routed, and only those
set unrouted {}
dict for {name net} $route_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "held_route: [llength $unrouted] listed nets have no wiring: [lrange $unrouted 0 9]"
}

write_def $output_def
