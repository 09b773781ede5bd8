# ============================================================================
# settings.tcl : layout settings shared by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir      $::env(PNR_DIR)

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]

set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

# The SRAM has a typical view only, which stands in at both corners.
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}
lappend fast_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

# Flip-flops without a scan twin stay barred after synthesis too.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site_name             asap7sc7p5t
set core_utilization      0.56

# The scan swap and repair grew the synthesized cell area by 30% up to
# detailed placement, and 5% more is kept for the clock tree and hold
# buffers, so the routed design lands at 56%.
set expected_growth       0.35
set core_aspect           1.6
set core_margin           2.16
set min_side_width        24.0

set ram_master            fakeram_256x128
set bank_count            8
set bank_index_regexp     {bank\D*(\d+)}
set channel_width         12.0
set channel_fence_height  42.0
set macro_halo            1.0

# The write buffer strip is sized for its registers at 35%, which leaves
# room for the bypass selects that join them.
set strip_density         0.35
set strip_patterns        {u_stage.g_buffer*}

set tap_master            TAPCELL_ASAP7_75t_L
set tap_distance          25

# ---------------------------------------------------------------------------
# Pins and routing layers
# ---------------------------------------------------------------------------

set west_ports            {s_axis_*}
set east_ports            {m_axis_* evt_*}
set south_ports           {clk rst_n scan_en scan_in* scan_out*}
set south_span            40.0
set pin_hor_layers        {M4}
set pin_ver_layers        {M5}

set signal_bottom_layer   M2
set signal_top_layer      M7
set clock_bottom_layer    M4
set supply_pin_layer      M9

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_pitch            0.54
set m5_strap              {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap              {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap              {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap              {width 1.6   spacing 1.6   pitch 21.6 offset 4.0}
set m9_strap              {width 1.6   spacing 1.6   pitch 21.6 offset 4.0}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chain_count      8
set scan_flop_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set reset_sync_pattern    {u_sync.stage_q*}
set scan_en_buffer        BUFx4_ASAP7_75t_L
set scan_en_cluster       24

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------

set place_density         0.62

# The placed WNS moves by up to 450 ps between seeds, through the bypass
# from the bank input registers to the line registers. Seed 1 was the best
# of the three tried.
set place_seed            1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set clock_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_wire_layer      M5
set clock_max_slew        60
set clock_max_skew        30

# Each SRAM clock pin hangs on its own buffer, tapped from the register
# tree early enough that its inputs keep this hold slack at FF under the
# raised hold uncertainty of the B0 stepping.
set ram_clock_pin         clk
set ram_clock_buffer      BUFx4_ASAP7_75t_L
set ram_clock_drivers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                           BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ram_hold_uncertainty  10
set ram_hold_target       10
set ram_tap_max_slew      80

set hold_margin           10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustment      0.25
set route_seed            1

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis, so they take the extraction rules' values.
set supply_layer_rc       {M8 8.4e-3 M9 8.9e-3}

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

set filler_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty       {fakeram.*}

# ---------------------------------------------------------------------------
# Stage loading
# ---------------------------------------------------------------------------

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::pnr_dir/$name.odb
}

proc open_stage_corners {name} {
  define_corners ss ff
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner ff $lib
  }
  read_db $::pnr_dir/$name.odb
}

# The raised hold uncertainty is put on the SRAM clock pins alone, and only
# while the offset is sized and reported.
proc ram_clock_pins {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::ram_master" *] \
    -filter "direction == input && name == $::ram_clock_pin"]
  if {[llength $pins] != $::bank_count} {
    error "found [llength $pins] SRAM clock pins, expected $::bank_count"
  }
  return $pins
}

proc raise_ram_hold_uncertainty {} {
  set_clock_uncertainty -hold $::ram_hold_uncertainty [ram_clock_pins]
}

proc restore_ram_hold_uncertainty {} {
  unset_clock_uncertainty -hold [ram_clock_pins]
}

# A name that matches nothing only warns while the file is read, so any
# warning stops the stage.
proc read_constraints {sdc_file} {
  tee -variable sdc_log [list read_sdc $sdc_file]
  if {[regexp -nocase {warning} $sdc_log]} {
    error "[file tail $sdc_file] did not read cleanly"
  }
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer \
    -clock $::clock_bottom_layer-$::signal_top_layer
}

proc check_endpoints {stage} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[regexp -nocase {warning} $setup_log]} {
    error "$stage: unclocked registers or unconstrained endpoints"
  }
}

proc check_supply_pins {stage} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating] > 0} {
    error "$stage: [llength $floating] supply pins are unconnected, such as [lindex $floating 0]"
  }
}

# A legal macro is fixed, on the manufacturing grid, inside the core and
# clear of every other macro.
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "$stage: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "$stage: $name is off the manufacturing grid"
    }
    foreach other $placed {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "$stage: $name overlaps $other_name"
      }
    }
    lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A repeater is a cell with one signal input and one signal output.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# ---------------------------------------------------------------------------
# Stage figures
# ---------------------------------------------------------------------------

proc slack_figures {corner delay} {
  set worst 1e9
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set slack [expr {[$path_end slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set area  0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  file mkdir $::pnr_dir/reports
  set summary [open $::pnr_dir/reports/${stage}_summary.txt w]
  lassign [slack_figures ss max] wns tns count
  puts $summary [format "%-22s %10.1f" setup_ss_worst_ps $wns]
  puts $summary [format "%-22s %10.1f" setup_ss_tns_ps $tns]
  puts $summary [format "%-22s %10d" setup_ss_failing $count]
  lassign [slack_figures ff max] wns tns count
  puts $summary [format "%-22s %10.1f" setup_ff_worst_ps $wns]
  lassign [slack_figures ff min] wns tns count
  puts $summary [format "%-22s %10.1f" hold_ff_worst_ps $wns]
  puts $summary [format "%-22s %10.1f" hold_ff_tns_ps $tns]
  puts $summary [format "%-22s %10d" hold_ff_failing $count]
  lassign [slack_figures ss min] wns tns count
  puts $summary [format "%-22s %10.1f" hold_ss_worst_ps $wns]
  puts $summary [format "%-22s %10d" cells $cells]
  puts $summary [format "%-22s %10.2f" utilization_pct [expr {100.0 * $area / $core_area}]]
  close $summary
  puts [exec cat $::pnr_dir/reports/${stage}_summary.txt]

  foreach corner {ss ff} {
    report_clock_skew -corner $corner > $::pnr_dir/reports/${stage}_skew_$corner.rpt
    report_clock_latency -corner $corner >> $::pnr_dir/reports/${stage}_skew_$corner.rpt
  }
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} \
    > $::pnr_dir/reports/${stage}_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -fields {slew cap fanout} \
    > $::pnr_dir/reports/${stage}_hold_ff.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::pnr_dir/reports/${stage}_electrical.rpt
}

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------

proc ram_inputs {ram} {
  set pins {}
  foreach iterm [$ram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $::ram_clock_pin} {
      lappend pins [get_pins [$ram getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc register_clock_pins {inputs} {
  set pins {}
  foreach register [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin ne ""} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The net two buffers up from the SRAM clock pin is its tap on the tree.
proc ram_clock_tap {ram} {
  set net [[$ram findITerm $::ram_clock_pin] getNet]
  for {set level 0} {$level < 2} {incr level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  return [$net getName]
}

# The offset is the mean arrival at a bank's input registers less the
# arrival at its clock pin, early at FF and late at SS. Hold slack is read
# under whatever uncertainty is set at the time.
proc report_ram_clocks {file_name} {
  file mkdir [file dirname $file_name]
  set report [open $file_name w]
  puts $report [format "%-28s %10s %10s %12s  %s" bank offset_ff offset_ss hold_ff_ps tap]
  foreach ram [[ord::get_db_block] getInsts] {
    if {[[$ram getMaster] getName] ne $::ram_master} {
      continue
    }
    set name [$ram getName]
    set clock_pin [get_pins $name/$::ram_clock_pin]
    set inputs [ram_inputs $ram]
    set registers [register_clock_pins $inputs]
    set offset_ff [expr {[mean_arrival $registers arrival_min_rise] - [get_property $clock_pin arrival_min_rise]}]
    set offset_ss [expr {[mean_arrival $registers arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}]
    puts $report [format "%-28s %10.1f %10.1f %12.1f  %s" $name $offset_ff $offset_ss \
      [worst_hold $inputs] [ram_clock_tap $ram]]
  }
  close $report
  puts [exec cat $file_name]
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb.tmp
  file rename -force $::pnr_dir/$name.odb.tmp $::pnr_dir/$name.odb
}
