# ============================================================================
# clock_slew.tcl : transition at every clock network pin
# ============================================================================

set layout $env(CLOCK_LAYOUT)
set corner $env(CLOCK_CORNER)
set out_dir $env(CLOCK_DIR)
set env(PNR_DIR) [file dirname [file normalize $layout]]
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count 4
file mkdir $out_dir

proc fail {detail} {
  puts [format "FAIL  clock_slew_%s        %s" $::corner $detail]
  exit 1
}

# ---------------------------------------------------------------------------
# Layout with one corner
# ---------------------------------------------------------------------------

set corner_libs [dict create ss $slow_libs ff $fast_libs]
if {![dict exists $corner_libs $corner]} {
  fail "no corner $corner, only ss and ff"
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# The network is traced from the clk port through buffers, inverters and
# clock gates, entered at their clock pin, and every pin on its nets is
# measured, drivers and sinks alike.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no net on port clk"
}

set nets [list [$clock_port getNet]]
set seen_nets [dict create]
set network_pins {}
set repeaters 0
set gates 0
set sinks 0
set ram_pins {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    lappend network_pins $iterm
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set through {}
    if {[is_repeater $inst]} {
      incr repeaters
      set through [$inst getITerms]
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
      set through [$inst getITerms]
    } else {
      incr sinks
      if {[$master getName] eq $ram_master} {
        lappend ram_pins $iterm
      }
    }
    foreach output $through {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {$sinks == 0} {
  fail "no clock sinks behind port clk in $layout"
}
if {[llength $ram_pins] != $bank_count} {
  fail "[llength $ram_pins] SRAM clock pins on the clock network, expected $bank_count"
}
# An unrouted net has no parasitics and would read as an ideal wire.
set unrouted {}
foreach net_name [dict keys $seen_nets] {
  if {[[$block findNet $net_name] getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] clock nets are not routed, such as [lindex $unrouted 0]"
}
puts [format "INFO  clock_network        %d nets, %d buffers and inverters, %d clock gates, %d sinks" \
  [dict size $seen_nets] $repeaters $gates $sinks]

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $env(SDC_FUNC)

# The limit is read back from the constraints as the timer holds them.
set written_sdc $out_dir/constraints_$corner.sdc
write_sdc $written_sdc
set sdc_file [open $written_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } $sdc_text -> limit]} {
  fail "the constraints set no clock path transition limit"
}

# A SPEF name may hold % for the corner in capitals.
set spef_name [string map [list % [string toupper $corner]] $env(CLOCK_SPEF)]
if {![file exists $spef_name]} {
  fail "no SPEF $spef_name"
}
tee -variable spef_log [list read_spef $spef_name]
if {[regexp -nocase {warning|error} $spef_log]} {
  fail "[file tail $spef_name] did not read cleanly"
}

# ---------------------------------------------------------------------------
# Transition
# ---------------------------------------------------------------------------

# Every pin is read and held to the limit here, so that the result does not
# rest on how a timer's limit report treats clock pins.
proc pin_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin slew_max]
}

set slews [list [list [get_property [get_ports clk] slew_max] clk]]
foreach iterm $network_pins {
  set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend slews [list [pin_slew $iterm] $name]
}
foreach entry $slews {
  if {![string is double -strict [lindex $entry 0]]} {
    fail "no transition at [lindex $entry 1]"
  }
}
set slews [lsort -real -decreasing -index 0 $slews]

# SRAM clock pins and their buffers
puts [format "INFO  %-44s %8s %8s %8s" "sram_clock ($corner, ps)" "buffer A" "buffer Y" "clk"]
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $ram_pins] {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    fail "no driver of [[$iterm getInst] getName]/$ram_clock_pin"
  }
  puts [format "INFO  %-44s %8.1f %8.1f %8.1f  %s" [string map {\\ {}} [[$iterm getInst] getName]] \
    [pin_slew [$driver findITerm A]] [pin_slew [$driver findITerm Y]] [pin_slew $iterm] \
    [[$driver getMaster] getName]]
}

set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
foreach entry [lrange $slews 0 9] {
  puts [format "INFO  worst                %7.1f ps  %s" {*}$entry]
}

set worst [lindex $slews 0]
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts [format "%s  clock_slew_%s        %d of %d clock network pins over %.1f ps, worst %.1f ps at %s (%s)" \
  $verdict $corner $over [llength $slews] $limit {*}$worst [file tail $spef_name]]
if {$over > 0} {
  exit 1
}
