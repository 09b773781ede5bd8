# ============================================================================
# spare_list.tcl : spare cells of a layout, read from its spare list
# ============================================================================

# The list named by SPARE_LIST holds one spare a line (cluster, instance,
# master, x and y in um), and without a list no cell is a spare. A spare
# is unused when none of its outputs drives an input or a port. A tie cell
# is unused when it drives only inputs of unused spares, so a tie that a
# used spare still reads is judged as logic with that spare. The census
# returns unused (name to instance), used, area (um2 of every listed
# spare) and failed.
proc spare_census {block} {
  set census [dict create unused {} used {} area 0.0 failed 0]
  if {![info exists ::env(SPARE_LIST)] || $::env(SPARE_LIST) eq ""} {
    return $census
  }
  set path $::env(SPARE_LIST)
  set problems {}

  # List
  set listed [dict create]
  set clusters [dict create]
  if {[catch {open $path} channel]} {
    spare_fail [list "spare list $path cannot be read"]
    dict set census failed 1
    return $census
  }
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set columns [regexp -all -inline {\S+} $line]
    if {[llength $columns] != 5} {
      lappend problems "line $number of [file tail $path] has [llength $columns] columns, not 5"
      continue
    }
    lassign $columns cluster name master x y
    if {![string is digit -strict $cluster] || ![string match spare_* $name] ||
        ![string is double -strict $x] || ![string is double -strict $y]} {
      lappend problems "line $number of [file tail $path] is not cluster, spare_ instance, master, x, y: $line"
      continue
    }
    if {[dict exists $listed $name]} {
      lappend problems "$name is listed twice"
      continue
    }
    dict set listed $name $master
    dict set clusters $cluster 1
  }
  close $channel
  if {[dict size $listed] == 0 && [llength $problems] == 0} {
    lappend problems "spare list $path names no spares"
  }

  # Presence and master
  set present [dict create]
  dict for {name master} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is listed but not in the layout"
      continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      lappend problems "$name is $actual in the layout, listed as $master"
    }
    dict set present $name $inst
  }

  # Use
  set dbu [$block getDbUnitsPerMicron]
  set unused [dict create]
  set ties {}
  set area 0.0
  dict for {name inst} $present {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[spare_is_tie $inst]} {
      lappend ties $name
    } elseif {![spare_drives_load $inst {}]} {
      dict set unused $name $inst
    }
  }
  foreach name $ties {
    set inst [dict get $present $name]
    if {![spare_drives_load $inst $unused]} {
      dict set unused $name $inst
    }
  }
  set used {}
  dict for {name inst} $present {
    if {![dict exists $unused $name]} {
      lappend used $name
    }
  }

  puts [format "INFO  %-20s %d clusters, %d listed, %d unused and skipped, %d used" spares \
    [dict size $clusters] [dict size $listed] [dict size $unused] [llength $used]]
  foreach name $used {
    puts [format "INFO  %-20s %s (%s) drives logic and is judged as logic" spare_used \
      $name [[[dict get $present $name] getMaster] getName]]
  }
  if {[llength $problems] > 0} {
    spare_fail $problems
    dict set census failed 1
  }
  dict set census unused $unused
  dict set census used $used
  dict set census area $area
  return $census
}

proc spare_fail {problems} {
  foreach problem [lrange $problems 0 19] {
    puts [format "FAIL  %-20s %s" spares $problem]
  }
  if {[llength $problems] > 20} {
    puts [format "FAIL  %-20s and %d more" spares [expr {[llength $problems] - 20}]]
  }
}

# A tie cell has signal outputs and no signal input
proc spare_is_tie {inst} {
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT   { return 0 }
      INOUT   { return 0 }
      OUTPUT  { incr outputs }
    }
  }
  return [expr {$outputs > 0}]
}

# Inputs of the instances named in ignored are not counted as loads
proc spare_drives_load {inst ignored} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal] &&
          ![dict exists $ignored [[$other getInst] getName]]} {
        return 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        return 1
      }
    }
  }
  return 0
}
