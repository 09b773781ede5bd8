# ============================================================================
# scan_swap.tcl : flip-flops replaced by scan flip-flops
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/scan_swap.tcl
grade_settings scan_swap

open_stage pdn
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The new flop takes the old name, pins and group, so constraints
# and regions that name a register still find it. SI and SE stay open until
# the chains and the scan_en tree are built after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)[^_]*} $master_name base]} {
    continue
  }
  if {[string match $reset_sync_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan equivalent"
  }
  set suffix [string range $master_name [string length $base] end]
  set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master [dict get $scan_flop_map $base]$suffix"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

if {[llength $kept] != 2} {
  error "scan_swap: expected the two reset synchronizer flops, kept [llength $kept]: $kept"
}
puts "scan_swap: $swapped flops swapped, kept $kept"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Timing repair may swap the inputs of an OR, and in a clock gate that puts
# the functional enable on the test enable pin. The gates are therefore
# kept as synthesis left them.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr gates
  }
}
puts "scan_swap: $gates clock gates kept"

global_connect
check_supply_pins scan_swap
save_stage scan_swap
