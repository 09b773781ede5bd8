# ============================================================================
# ram_timing.tcl : read, write and hold timing of each SRAM bank
# ============================================================================

set layout  $env(RAM_LAYOUT)
set corner  $env(RAM_CORNER)
set env(PNR_DIR) [file dirname [file normalize $layout]]
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count 4

proc fail {detail} {
  puts [format "FAIL  ram_timing_%s        %s" $::corner $detail]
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
# Banks
# ---------------------------------------------------------------------------

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  if {![regexp $bank_index_regexp [$inst getName] -> index]} {
    fail "no bank index in the name of [$inst getName]"
  }
  if {[dict exists $banks $index]} {
    fail "two instances of $ram_master in bank $index"
  }
  dict set banks $index [$inst getName]
}
for {set index 0} {$index < $bank_count} {incr index} {
  if {![dict exists $banks $index]} {
    fail "no instance of $ram_master in bank $index, [dict size $banks] banks found"
  }
}
if {[dict size $banks] != $bank_count} {
  fail "[dict size $banks] instances of $ram_master, expected $bank_count"
}

# An unrouted net has no parasitics and would read as an ideal wire. A
# clock pin without a net is left to the timing below, which finds no
# paths for it.
foreach name [dict values $banks] {
  set net [[[$block findInst $name] findITerm $ram_clock_pin] getNet]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    fail "the clock net [$net getName] of [string map {\\ {}} $name] is not routed"
  }
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $env(RAM_SDC)

# The SRAM inputs are held to the raised hold uncertainty of the B0
# stepping whatever the constraints give the rest of the block. It is set
# at FF only. OpenROAD's timer drops the clock's 25 ps of setup
# uncertainty at pins that carry a hold uncertainty of their own, which
# read the write paths 25 ps high.
if {$corner eq "ff"} {
  raise_ram_hold_uncertainty
}

# A SPEF name may hold % for the corner in capitals.
set spef_name [string map [list % [string toupper $corner]] $env(RAM_SPEF)]
if {![file exists $spef_name]} {
  fail "no SPEF $spef_name"
}
tee -variable spef_log [list read_spef $spef_name]
if {[regexp -nocase {warning|error} $spef_log]} {
  fail "[file tail $spef_name] did not read cleanly"
}

# ---------------------------------------------------------------------------
# Figures of each bank
# ---------------------------------------------------------------------------

# A timer gives an unconstrained or unreached figure as an infinity or a
# huge number, and either counts as missing here.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Worst slack and its endpoint among the paths that the options select,
# or an empty list when there is none
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![finite $slack]} {
      continue
    }
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc bank_name {name} {
  string map {\\ {}} $name
}

# Read paths start at the macro's clock pin and leave it through rd_out,
# and write paths end at its other inputs.
if {$corner eq "ss"} {
  set headings {read write clk_late}
} else {
  set headings {hold clk_early}
}
puts [format "INFO  %-4s %-28s%s  %s" bank "instance ($corner, ps)" \
  [join [lmap heading $headings {format %10s $heading}] ""] "[lindex $headings 0] endpoint"]

set missing {}
set results [dict create]
for {set index 0} {$index < $bank_count} {incr index} {
  set name [dict get $banks $index]
  set clock_pin [get_pins $name/$ram_clock_pin]
  set inputs [ram_inputs [$block findInst $name]]
  set outputs [get_pins -quiet $name/rd_out*]
  if {[llength $outputs] == 0} {
    lappend missing "bank $index has no rd_out pins"
    continue
  }

  if {$corner eq "ss"} {
    set paths [list \
      read  [worst_path -from $clock_pin -through $outputs -path_delay max] \
      write [worst_path -to $inputs -path_delay max]]
    set arrival [get_property $clock_pin arrival_max_rise]
  } else {
    set paths [list hold [worst_path -to $inputs -path_delay min]]
    set arrival [get_property $clock_pin arrival_min_rise]
  }

  set values {}
  foreach {figure path} $paths {
    if {[llength $path] == 0} {
      lappend missing "bank $index has no $figure path"
      lappend values -
    } else {
      lappend values [format %.1f [lindex $path 0]]
    }
  }
  if {[finite $arrival]} {
    lappend values [format %.1f $arrival]
  } else {
    lappend missing "bank $index has no clock arrival ($arrival)"
    lappend values -
  }
  dict set results $index $values
  puts [format "INFO  %-4d %-28s%s  %s" $index [bank_name $name] \
    [join [lmap value $values {format %10s $value}] ""] [bank_name [lindex $paths 1 1]]]
}

# ---------------------------------------------------------------------------
# Completeness
# ---------------------------------------------------------------------------

if {[llength $missing] > 0} {
  foreach line $missing {
    puts "INFO  missing              $line"
  }
  fail "[llength $missing] figures missing, such as: [lindex $missing 0] ([file tail $spef_name])"
}

set worst_index 0
foreach index [dict keys $results] {
  if {[lindex [dict get $results $index] 0] < [lindex [dict get $results $worst_index] 0]} {
    set worst_index $index
  }
}
puts [format "PASS  ram_timing_%s        %d of %d banks with every figure, worst %s slack %s ps in bank %d (%s)" \
  $corner [dict size $results] $bank_count [lindex $headings 0] \
  [lindex [dict get $results $worst_index] 0] $worst_index [file tail $spef_name]]
