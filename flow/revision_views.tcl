# ============================================================================
# revision_views.tcl : database and netlist of a metal revision's DEF
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl

set revision_def $::env(REVISION_DEF)
set revision     [file rootname $revision_def]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# The revision's DEF lists its pins in name order, which puts the supply
# pins first. A0's database, from which B0's and C0's derive, made them last,
# in the power grid stage, and the abstract lists pins in the database's
# order. The DEF is read with its supply pins moved to the end of PINS,
# so that each revision's abstract lists its pins as A0's does.
proc supply_pins_last {source target} {
  set in  [open $source r]
  set out [open $target w]
  set in_pins 0
  set entry   {}
  set supply  {}
  set moved   0
  while {[gets $in line] >= 0} {
    if {!$in_pins} {
      puts $out $line
      if {[regexp {^PINS [0-9]+ ;} $line]} {
        set in_pins 1
      }
      continue
    }
    if {[regexp {^END PINS} $line]} {
      if {$entry ne {}} {
        error "revision_views: unfinished pin entry before END PINS"
      }
      foreach pin $supply {
        puts -nonewline $out $pin
      }
      puts $out $line
      set in_pins 0
      continue
    }
    append entry "$line
"
    if {[regexp {;\s*$} $line]} {
      if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
        lappend supply $entry
        incr moved
      } else {
        puts -nonewline $out $entry
      }
      set entry {}
    }
  }
  close $in
  close $out
  if {$moved != 2} {
    error "revision_views: $moved supply pins found in PINS of $source, 2 expected"
  }
  puts "revision_views: $moved supply pins read after the signal pins"
}

set ordered_def $revision.ordered.def
supply_pins_last $revision_def $ordered_def
read_def $ordered_def
file delete $ordered_def

check_placement -verbose
check_supply_pins [file tail $revision]

write_db $revision.odb.tmp
file rename -force $revision.odb.tmp $revision.odb
write_verilog -remove_cells $filler_cells $revision.v
