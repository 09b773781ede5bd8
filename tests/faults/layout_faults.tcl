# ============================================================================
# layout_faults.tcl : damaged layout copies for the own checks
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
set dbu   [$block getDbUnitsPerMicron]
set fault $env(FAULT)

# Port buffers and repair buffers are followed to the next scan input
proc flop_on {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  error "layout_faults: no scan input on [$net getName]"
}

proc logic_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend insts $inst
    }
  }
  return $insts
}

switch $fault {
  scan_cut {
    # Second link of chain 0 left open
    set first [flop_on [[$block findBTerm "scan_in\[0\]"] getNet]]
    set second [flop_on [[$first findITerm QN] getNet]]
    [$second findITerm SI] disconnect
    puts "layout_faults: SI of [$second getName] left open"
  }
  scan_swap {
    # Second links of chains 0 and 1 exchanged
    set seconds {}
    foreach chain {0 1} {
      set first [flop_on [[$block findBTerm "scan_in\[$chain\]"] getNet]]
      lappend seconds [flop_on [[$first findITerm QN] getNet]]
    }
    lassign $seconds one two
    set net_one [[$one findITerm SI] getNet]
    set net_two [[$two findITerm SI] getNet]
    [$one findITerm SI] disconnect
    [$two findITerm SI] disconnect
    [$one findITerm SI] connect $net_two
    [$two findITerm SI] connect $net_one
    puts "layout_faults: SI of [$one getName] and [$two getName] exchanged"
  }
  scan_loop {
    # Chain 0 skips its second and third flops, which close on each other
    set first [flop_on [[$block findBTerm "scan_in\[0\]"] getNet]]
    set second [flop_on [[$first findITerm QN] getNet]]
    set third [flop_on [[$second findITerm QN] getNet]]
    set fourth [flop_on [[$third findITerm QN] getNet]]
    [$second findITerm SI] disconnect
    [$fourth findITerm SI] disconnect
    [$second findITerm SI] connect [[$third findITerm QN] getNet]
    [$fourth findITerm SI] connect [[$first findITerm QN] getNet]
    puts "layout_faults: [$second getName] and [$third getName] taken out of chain 0"
  }
  core_shrink {
    # Top fifth of the rows removed
    set core [$block getCoreArea]
    set cut [expr {[$core yMin] + 4 * [$core dy] / 5}]
    set removed 0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    puts "layout_faults: $removed rows removed"
  }
  slvt_swap {
    # Every second logic cell moved to its SLVT twin
    set swapped 0
    set index 0
    foreach inst [logic_insts] {
      set name [[$inst getMaster] getName]
      if {[incr index] % 2 == 0 && [regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr swapped
        }
      }
    }
    puts "layout_faults: $swapped cells swapped to SLVT"
  }
  hold_names {
    # Buffers renamed as hold buffers up to a tenth of the cell area
    set total 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set renamed 0
    set area 0.0
    foreach inst [logic_insts] {
      if {$area > 0.1 * $total} {
        break
      }
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        $inst rename hold_fault$renamed
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr renamed
      }
    }
    puts "layout_faults: $renamed buffers renamed"
  }
  channel_fill {
    # Buffer strip cells moved into the channel of banks 0 and 1
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $ram_master && [regexp $bank_index_regexp [$inst getName] -> index]} {
        dict set banks $index [$inst getBBox]
      }
    }
    set left [dict get $banks 0]
    set right [dict get $banks 1]
    set x [$left xMax]
    set y [$left yMin]
    set moved 0
    set area 0.0
    foreach inst [logic_insts] {
      if {$area > 150.0} {
        break
      }
      if {[string match [lindex $strip_patterns 0] [$inst getName]]} {
        $inst setLocation $x $y
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set x [expr {$x + [$master getWidth]}]
        if {$x + 1000 > [$right xMin]} {
          set x [$left xMax]
          set y [expr {$y + [$master getHeight]}]
        }
        incr moved
      }
    }
    puts [format "layout_faults: %d cells of %.1f um2 moved into the channel" $moved $area]
  }
  pin_moved {
    # Ingress valid on the east edge
    set bterm [$block findBTerm s_axis_tvalid]
    set die [$block getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set bottom [$box yMin]
    set top [$box yMax]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
    $bpin setPlacementStatus PLACED
    puts "layout_faults: s_axis_tvalid moved to the east edge"
  }
  clock_weak {
    # Weakest buffer on the widest leaf net
    # Its two nets are routed again, because the new cell's pins lie apart
    # from the old ones and the extraction stops on an open pin.
    set widest ""
    set widest_count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set count 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr count
        }
      }
      if {$count > $widest_count} {
        set widest $net
        set widest_count $count
      }
    }
    foreach iterm [$widest getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set old_master [[$driver getMaster] getName]

    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
    global_route -start_incremental
    $driver swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -droute_end_iter 4
    puts "layout_faults: [$driver getName] driving $widest_count registers swapped from $old_master to BUFx2"
  }
  default {
    error "layout_faults: unknown fault $fault"
  }
}

write_def $env(FAULT_OUTPUT)
