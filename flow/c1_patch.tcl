# ============================================================================
# c1_patch.tcl : C1 functional change on C0's spare cells
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl
source [file dirname [info script]]/settings/c1_patch.tcl

set c0_dir $::env(C0_DIR)
set c1_dir $::env(C1_DIR)
file mkdir $c1_dir

read_db $c0_dir/c0.odb
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "c1_patch: no net $name in C0"
  }
  return $net
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

set spares [dict create]
set file [open $c0_dir/c0_spares.txt]
foreach line [split [read $file] \n] {
  if {[string index [string trim $line] 0] eq "#" || [llength $line] != 5} {
    continue
  }
  lassign $line cluster name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "c1_patch: spare $name ($master) is not in C0"
  }
  dict set spares $name $inst
}
close $file

# Spares near routing markers of an earlier attempt, whose pins the held
# wires hem in, are left out
set excluded {}
if {[info exists ::env(C1_EXCLUDED)] && [file exists $::env(C1_EXCLUDED)]} {
  set file [open $::env(C1_EXCLUDED)]
  foreach line [split [read $file] \n] {
    if {[llength $line] > 0} {
      lappend excluded [lindex $line 0]
    }
  }
  close $file
  set excluded [lsort -unique $excluded]
  puts "c1_patch: [llength $excluded] spares left out after earlier attempts"
}

# A spare is free while every input hangs on a tie net of its cluster
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

set nets [dict create]
foreach {role name} $c1_nets {
  dict set nets $role [find_net $name]
}

set used {}
set changed [dict create]
set cut {}
foreach {role master inputs output takes} $c1_gates {
  # The gate stands nearest the centre of the cells it joins
  set points {}
  foreach {pin role_or_net} $inputs {
    if {[dict exists $nets $role_or_net]} {
      foreach iterm [[dict get $nets $role_or_net] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [pin_point $iterm]
        }
      }
    }
  }
  if {[llength $takes] > 0} {
    lassign $takes old_role pin_name
    foreach iterm [[dict get $nets $old_role] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [pin_point $iterm]
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]

  set best ""
  set best_distance 1e18
  dict for {name inst} $spares {
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $used $name] >= 0
        || [lsearch -exact $excluded $name] >= 0 || ![spare_is_free $inst]} {
      continue
    }
    lassign [pin_point [lindex [$inst getITerms] 0]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "c1_patch: no free spare $master for $role"
  }
  set inst [dict get $spares $best]
  lappend used $best

  # Inputs leave their tie net for the change's nets
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set changed [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  foreach {pin role_or_net} $inputs {
    set net [dict get $nets $role_or_net]
    [$inst findITerm $pin] connect $net
    dict set changed [$net getName] 1
  }

  # The output drives a new net, which takes over the old net's loads
  set new_net [odb::dbNet_create $block $output]
  dict set nets $output $new_net
  dict set changed $output 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  if {[llength $takes] > 0} {
    lassign $takes old_role pin_name
    set old_net [dict get $nets $old_role]
    set moved {}
    foreach iterm [$old_net getITerms] {
      set full_name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
        continue
      }
      if {$pin_name ne "*" && $full_name ne $pin_name} {
        continue
      }
      $iterm disconnect
      $iterm connect $new_net
      lappend moved $full_name
    }
    if {[llength $moved] == 0} {
      error "c1_patch: $role moved no load of [$old_net getName]"
    }
    lappend cut [list [$old_net getName] $output $moved]
  }
  puts [format "c1_patch: %-16s on %-20s %-22s %.1f um from its point" \
    $role $best $master [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
  lappend changes [list $role $best $master $inputs $output]
}

# ---------------------------------------------------------------------------
# Change list and views
# ---------------------------------------------------------------------------

set list_file [open $c1_dir/c1_changes.txt w]
puts $list_file "# C1 changes on C0, written by flow/c1_patch.tcl"
foreach change $changes {
  lassign $change role name master inputs output
  set pins {}
  foreach {pin role_or_net} $inputs {
    lappend pins "$pin=[[dict get $nets $role_or_net] getName]"
  }
  puts $list_file [format "spare      %-18s %-22s %-16s %s -> %s" $name $master $role [join $pins] $output]
}
foreach entry $cut {
  lassign $entry old_net new_net moved
  puts $list_file [format "cut        %-18s %s moved to %s" $old_net [join $moved] $new_net]
}
foreach change $changes {
  puts $list_file [format "made       %s" [lindex $change 4]]
}
foreach name [lsort [dict keys $changed]] {
  puts $list_file [format "rerouted   %s" $name]
}
close $list_file

set net_file [open $c1_dir/c1_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $net_file $name
}
close $net_file

puts "c1_patch: [llength $used] spares used, [llength $cut] nets cut, [llength $changes] nets made, [dict size $changed] nets to route"
write_def $c1_dir/c1_patched.def
write_verilog -remove_cells $filler_cells $c1_dir/c1_patched.v
