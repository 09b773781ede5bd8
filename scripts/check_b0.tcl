# ============================================================================
# check_b0.tcl : B0 layout changes against the A0 layout
# ============================================================================

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh check_b0.tcl A0.def B0.def"
  exit 1
}
lassign $argv a0_def b0_def

# Limits of the stepping, in percent of A0's standard cells and of the
# standard-cell area
set changed_limit    4.0
set displaced_limit  2.0
set hold_area_limit  8.0

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-20s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-20s %s" $name $detail]
  }
}

# ---------------------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------------------

# Class, size and signal pin count by direction of every cell
proc read_lef {file_name} {
  set file [open $file_name]
  set macro ""
  set pin ""
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        dict set ::cells $macro [dict create class "" width 0 height 0 inputs 0 outputs 0]
      }
      CLASS {
        if {$macro ne "" && $pin eq ""} {
          dict set ::cells $macro class [string trimright [join [lrange $words 1 end]] " ;"]
        }
      }
      SIZE {
        if {$macro ne ""} {
          dict set ::cells $macro width [lindex $words 1]
          dict set ::cells $macro height [lindex $words 3]
        }
      }
      PIN {
        set pin [lindex $words 1]
        set direction ""
        set use SIGNAL
      }
      DIRECTION {
        set direction [lindex $words 1]
      }
      USE {
        if {$pin ne ""} {
          set use [lindex $words 1]
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {$use in {SIGNAL CLOCK}} {
            switch -- $direction {
              INPUT  { dict with ::cells $macro { incr inputs } }
              OUTPUT { dict with ::cells $macro { incr outputs } }
            }
          }
          set pin ""
        } elseif {$macro ne "" && [lindex $words 1] eq $macro} {
          set macro ""
        }
      }
    }
  }
  close $file
}

if {![info exists env(FLOW_HOME)]} {
  puts stderr "check_b0: FLOW_HOME is not set"
  exit 1
}
set cells [dict create]
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $lef_dir/$lef
}

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

# Fillers are placed anew after every change, so they are left out early.
dict for {master view} $cells {
  if {[dict get $view class] eq "CORE SPACER"} {
    set spacer($master) 1
  }
}

# Components by name with master and place, and the shapes of the supply
# nets. Reading ends with the special nets, ahead of the signal wiring.
proc read_def {file_name} {
  if {![file readable $file_name]} {
    puts stderr "check_b0: cannot read $file_name"
    exit 1
  }
  set file [open $file_name]
  set section ""
  set statement ""
  set components [dict create]
  set supplies [dict create]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^(COMPONENTS|SPECIALNETS) \d+ ;} $line -> section]} {
        continue
      }
      continue
    }
    if {$line eq "END $section"} {
      if {$section eq "SPECIALNETS"} {
        break
      }
      set section ""
      continue
    }
    append statement " " $line
    if {![string match "*;" $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $statement]
    set statement ""
    if {$section eq "COMPONENTS"} {
      lassign $words dash name master
      if {$dash ne "-" || $master eq ""} {
        puts stderr "check_b0: unread component in $file_name: [string range [join $words] 0 80]"
        exit 1
      }
      if {[info exists ::spacer($master)]} {
        continue
      }
      set place ""
      foreach status {PLACED FIXED FIRM COVER} {
        set index [lsearch -exact $words $status]
        if {$index > 0} {
          set place [lrange $words [expr {$index + 2}] [expr {$index + 3}]]
          lappend place [lindex $words [expr {$index + 5}]]
        }
      }
      dict set components $name [list $master $place]
    } else {
      set text [join $words]
      regexp {^- (\S+)} $text -> net
      set start [string first " + " $text]
      if {$start < 0} {
        continue
      }
      set text [string range $text $start end]
      set text [regsub -all {\+ (?:ROUTED|FIXED|COVER) } $text "NEW "]
      set text [regsub -all { ?\+ USE \S+} $text ""]
      set shapes {}
      foreach shape [split [string map {" NEW " \x01} " [string trimright $text { ;}]"] \x01] {
        if {[string trim $shape] ne ""} {
          lappend shapes [string trim $shape]
        }
      }
      dict set supplies $net [lsort $shapes]
    }
  }
  close $file
  if {[dict size $components] == 0} {
    puts stderr "check_b0: $file_name has no components"
    exit 1
  }
  return [list $components $supplies]
}

lassign [read_def $a0_def] a0_components a0_supplies
lassign [read_def $b0_def] b0_components b0_supplies

# ---------------------------------------------------------------------------
# Cell changes
# ---------------------------------------------------------------------------

# Macros are fixed and not counted.
proc counted {master} {
  if {![dict exists $::cells $master]} {
    puts stderr "check_b0: no cell view of $master"
    exit 1
  }
  set class [dict get $::cells $master class]
  expr {$class ne "CORE SPACER" && $class ne "BLOCK"}
}

set a0_count  0
set added     0
set resized   0
set displaced 0
set removed   0
dict for {name record} $a0_components {
  lassign $record master place
  if {![counted $master]} {
    continue
  }
  incr a0_count
  if {![dict exists $b0_components $name]} {
    incr removed
    continue
  }
  lassign [dict get $b0_components $name] b0_master b0_place
  if {$b0_master ne $master} {
    incr resized
  } elseif {$b0_place ne $place} {
    incr displaced
  }
}
set hold_area 0.0
set cell_area 0.0
set hold_count 0
dict for {name record} $b0_components {
  set master [lindex $record 0]
  if {![counted $master]} {
    continue
  }
  if {![dict exists $a0_components $name]} {
    incr added
  }
  set area [expr {[dict get $cells $master width] * [dict get $cells $master height]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* $name] &&
      [dict get $cells $master inputs] == 1 && [dict get $cells $master outputs] == 1} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$a0_count == 0 || $cell_area == 0.0} {
  puts stderr "check_b0: no standard cells in $a0_def or $b0_def"
  exit 1
}

set changed_pct   [expr {100.0 * ($added + $resized) / $a0_count}]
set displaced_pct [expr {100.0 * $displaced / $a0_count}]
set hold_pct      [expr {100.0 * $hold_area / $cell_area}]
result changed [expr {$changed_pct <= $changed_limit}] \
  [format "%.2f%% (%d added, %d resized of %d A0 cells), limit %.1f%%" \
    $changed_pct $added $resized $a0_count $changed_limit]
result displaced [expr {$displaced_pct <= $displaced_limit}] \
  [format "%.2f%% (%d cells), limit %.1f%%" $displaced_pct $displaced $displaced_limit]
result removed [expr {$removed == 0}] "$removed A0 cells missing from B0"
result hold_buffers [expr {$hold_pct <= $hold_area_limit}] \
  [format "%.2f%% of cell area (%d buffers, %.1f of %.1f um2), limit %.1f%%" \
    $hold_pct $hold_count $hold_area $cell_area $hold_area_limit]

# ---------------------------------------------------------------------------
# Supply wiring
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {![dict exists $a0_supplies $net] || ![dict exists $b0_supplies $net]} {
    result supply_$net 0 "no special wiring of $net in both layouts"
    continue
  }
  set a0_shapes [dict get $a0_supplies $net]
  set b0_shapes [dict get $b0_supplies $net]
  set differ 0
  foreach a0_shape $a0_shapes b0_shape $b0_shapes {
    if {$a0_shape ne $b0_shape} {
      incr differ
    }
  }
  result supply_$net [expr {$differ == 0 && [llength $a0_shapes] > 0}] \
    [format "%d of %d A0 shapes differ in B0 (B0 has %d)" $differ [llength $a0_shapes] [llength $b0_shapes]]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "check_b0: $passed passed, $failed failed on [file tail $b0_def] against [file tail $a0_def]"
if {$failed > 0} {
  exit 1
}
