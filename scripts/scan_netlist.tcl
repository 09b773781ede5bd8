# ============================================================================
# scan_netlist.tcl : stitched netlist for the scan shift simulation
# ============================================================================

set env(PNR_DIR) [file dirname [file normalize $env(SCAN_LAYOUT)]]
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/spare_list.tcl
set_thread_count 4

set layout $env(SCAN_LAYOUT)
set out_dir $env(SCAN_DIR)
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

set spares [spare_census $block]
if {[dict get $spares failed]} {
  exit 1
}
set unused_spares [dict get $spares unused]

# ---------------------------------------------------------------------------
# Scan ports and flops
# ---------------------------------------------------------------------------

if {[$block findBTerm scan_en] eq "NULL"} {
  error "scan_netlist: no port scan_en"
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "scan_netlist: no port $port"
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $unused_spares [$inst getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  error "scan_netlist: no scan flops in $layout"
}

# A used spare flop has no scan input of its own. It is expected in a chain
# all the same, joined by metal through a spare gate, so the flush fails on
# the chains' length when it is not there.
set spare_flops 0
foreach name [dict get $spares used] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$inst findITerm SI] eq "NULL"} {
    puts [format "INFO  %-20s %s has no scan input and must be in a chain" spare_flop $name]
    incr spare_flops
  }
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Taps, fillers and decaps have no logic and not every one of them has a
# model, so they are dropped from this session before the netlist is written.
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
    incr physical
  }
}

write_verilog $out_dir/dcmp.v.tmp
file rename -force $out_dir/dcmp.v.tmp $out_dir/dcmp.v

set channel [open $out_dir/netlist.f w]
puts $channel dcmp.v
puts $channel "+scan_flops=[expr {$scan_flops + $spare_flops}]"
puts $channel "+scan_chains=$scan_chain_count"
close $channel

if {$spare_flops > 0} {
  puts "scan_netlist: $scan_flops scan flops and $spare_flops used spare flop[expr {$spare_flops > 1 ? "s" : ""}]\
    in $scan_chain_count chains, $physical physical cells left out"
} else {
  puts "scan_netlist: $scan_flops scan flops in $scan_chain_count chains, $physical physical cells left out"
}
