# ============================================================================
# clock_tree.tcl : clock skew and insertion delay of the built tree
# ============================================================================

set layout $env(METRICS_LAYOUT)
set env(PNR_DIR) [file dirname [file normalize $layout]]
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/spare_list.tcl
set_thread_count 4

read_libraries
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# An unused spare flop takes no clock from the tree, so it is left out of
# the sinks. A used one is a sink like any other.
set spares [spare_census $block]
if {[dict get $spares failed]} {
  exit 1
}
set unused_spares [dict get $spares unused]

# ---------------------------------------------------------------------------
# Tree present
# ---------------------------------------------------------------------------

set sinks {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {![dict exists $unused_spares [get_full_name [get_cells -of_objects $pin]]]} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  error "clock_tree: no register clock pins in $layout"
}

# Leaves of a built tree drive a few tens of sinks each, so a net that
# drives more than max_leaf_sinks shows that no tree was built.
set max_leaf_sinks 100
set net_sinks [dict create]
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "FAIL  clock_tree           [get_full_name $pin] has no clock net"
    exit 1
  }
  dict incr net_sinks [[$iterm getNet] getName]
}
set widest_net ""
set widest 0
dict for {net count} $net_sinks {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > $max_leaf_sinks} {
  puts [format "FAIL  clock_tree           net %s drives %d of %d clock sinks, so the tree is missing" \
    $widest_net $widest [llength $sinks]]
  exit 1
}
puts [format "PASS  clock_tree           %d sinks on %d leaf nets, at most %d on one" \
  [llength $sinks] [dict size $net_sinks] $widest]

# ---------------------------------------------------------------------------
# Timing session
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $env(SDC_FUNC)
estimate_parasitics -placement

# Insertion delay is the late rising arrival at each clock pin. The SRAM
# clocks are fed early on purpose, so they are listed apart from the flops.
# A pin that no clock reaches reads -INF, which Tcl takes for a number, so
# the pin's clocks are asked for as well.
set flop_arrivals {}
set ram_arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [llength [get_property $pin clocks]] == 0} {
    puts "FAIL  insertion            no clock arrival at [get_full_name $pin]"
    exit 1
  }
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend ram_arrivals $arrival
  } else {
    lappend flop_arrivals $arrival
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [format "min %7.1f  mean %7.1f  max %7.1f ps over %d pins" \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

puts "INFO  insertion_flops      [spread $flop_arrivals]"
puts [format "INFO  flop_arrival_spread  %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}]]
if {[llength $ram_arrivals] > 0} {
  puts "INFO  insertion_srams      [spread $ram_arrivals]"
  puts [format "INFO  sram_offset          %.1f ps ahead of the flops' mean" \
    [expr {[mean $flop_arrivals] - [mean $ram_arrivals]}]]
}

# ---------------------------------------------------------------------------
# Skew between related registers
# ---------------------------------------------------------------------------

foreach check {setup hold} {
  tee -variable skew_report [list report_clock_skew -$check]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$check skew\\s*$" $skew_report -> skew]} {
    puts "FAIL  skew_$check           no $check skew in the report"
    exit 1
  }
  puts [format "INFO  skew_%-15s %.1f ps, uncertainty and CRPR included" $check $skew]
}

puts "clock_tree: tree present on [file tail $layout], figures at the slow corner with placement wires"
