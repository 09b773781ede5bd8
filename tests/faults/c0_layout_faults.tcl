# ============================================================================
# c0_layout_faults.tcl : damaged spare cells in a C0 layout copy
# ============================================================================

set env(PNR_DIR) [file dirname [file normalize $env(FAULT_INPUT)]]
source [file dirname [info script]]/../../flow/settings.tcl
set_thread_count 4

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $env(FAULT_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]
set fault $env(FAULT)

# Spares in list order
set spares {}
set channel [open $env(SPARE_LIST)]
while {[gets $channel line] >= 0} {
  set columns [regexp -all -inline {\S+} $line]
  if {[llength $columns] == 5 && [string index [lindex $columns 0] 0] ne "#"} {
    lappend spares [lindex $columns 1]
  }
}
close $channel
if {[llength $spares] == 0} {
  error "c0_layout_faults: $env(SPARE_LIST) lists no spares"
}

# A flop, or a gate with inputs, as the kind asks
proc first_spare {kind} {
  foreach name $::spares {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set flop [[$inst getMaster] isSequential]
    if {($kind eq "flop" && $flop) || ($kind eq "gate" && !$flop && [llength [signal_inputs $inst]] > 0)} {
      return $inst
    }
  }
  error "c0_layout_faults: no listed spare $kind in the layout"
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

switch $fault {
  spare_used {
    # Spare flop's output onto the nearest logic gate's first input
    set flop [first_spare flop]
    lassign [$flop getLocation] flop_x flop_y
    set target ""
    set nearest 1e18
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [lsearch -exact $spares [$inst getName]] >= 0} {
        continue
      }
      set inputs [signal_inputs $inst]
      if {[llength $inputs] < 2 || [[lindex $inputs 0] getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set target $inst
      }
    }
    if {$target eq ""} {
      error "c0_layout_faults: no logic gate to connect [$flop getName] to"
    }
    set input [lindex [signal_inputs $target] 0]
    set old_net [[$input getNet] getName]
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_qn]
      $output connect $net
    }
    $input disconnect
    $input connect $net
    puts "c0_layout_faults: [$flop getName]/QN drives [$target getName]/[[$input getMTerm] getName],\
      taken off $old_net"
  }
  spare_missing {
    # First listed gate removed
    set gate [first_spare gate]
    set name [$gate getName]
    odb::dbInst_destroy $gate
    puts "c0_layout_faults: $name removed"
  }
  spare_swapped {
    # First listed gate moved to its SLVT twin
    set gate [first_spare gate]
    set old_master [[$gate getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $old_master -> stem] || [$db findMaster ${stem}SL] eq "NULL"} {
      error "c0_layout_faults: [$gate getName] ($old_master) has no SLVT twin"
    }
    $gate swapMaster [$db findMaster ${stem}SL]
    puts "c0_layout_faults: [$gate getName] swapped from $old_master to ${stem}SL"
  }
  default {
    error "c0_layout_faults: unknown fault $fault"
  }
}

write_def $env(FAULT_OUTPUT)
