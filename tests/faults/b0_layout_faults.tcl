# ============================================================================
# b0_layout_faults.tcl : faulty B0 layouts for the change check
# ============================================================================

if {[llength $argv] != 2 || [lindex $argv 0] ni {removed displaced supply}} {
  puts stderr "usage: tclsh b0_layout_faults.tcl removed|displaced|supply B0.def"
  exit 1
}
lassign $argv fault def_file

# Every 25th standard cell steps one site to the right, which moves 4% of
# them against a limit of 2%.
set site_width 54
set step       25

set input  [open $def_file]
set output [open $def_file.fault w]
set section ""
set index 0
set done 0
while {[gets $input line] >= 0} {
  if {[regexp {^(COMPONENTS|SPECIALNETS) (\d+) ;} $line -> section count]} {
    if {$fault eq "removed" && $section eq "COMPONENTS"} {
      set line "COMPONENTS [expr {$count - 1}] ;"
    }
  } elseif {[regexp {^END (COMPONENTS|SPECIALNETS)} $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS" && ![string match "*FILLER*" $line] &&
            [regexp {^(\s*- \S+ (\S+) .*\+ PLACED \( )(\d+)( \d+ \) .*)$} $line -> head master x tail] &&
            ![string match fakeram* $master]} {
    if {$fault eq "removed" && !$done} {
      set done 1
      continue
    }
    if {$fault eq "displaced" && [incr index] % $step == 0} {
      set line "$head[expr {$x + $site_width}]$tail"
      set done 1
    }
  } elseif {$fault eq "supply" && $section eq "SPECIALNETS" && !$done &&
            [regexp {^\s+NEW M[1-9] } $line]} {
    set done 1
    continue
  }
  puts $output $line
}
close $input
close $output

if {!$done} {
  file delete $def_file.fault
  puts stderr "b0_layout_faults: nothing in $def_file to plant fault $fault in"
  exit 1
}
file rename -force $def_file.fault $def_file
puts "b0_layout_faults: $fault planted in $def_file"
