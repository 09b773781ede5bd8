# ============================================================================
# common.tcl : libraries, shared values and procedures of the layout
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir      $::env(PNR_DIR)

set_thread_count 6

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
# Block structure
# ---------------------------------------------------------------------------

set ram_master            fakeram_256x128
set ram_clock_pin         clk
set bank_count            8
set bank_index_regexp     {bank\D*(\d+)}
set macro_halo            1.0
set reset_sync_pattern    {u_sync.stage_q*}

# ---------------------------------------------------------------------------
# Layers, clock wires and margins
# ---------------------------------------------------------------------------

set signal_bottom_layer   M2
set signal_top_layer      M7
set clock_bottom_layer    M4
set clock_wire_layer      M5
set supply_pin_layer      M9

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis, so they take the extraction rules' values.
set supply_layer_rc       {M8 8.4e-3 M9 8.9e-3}

set slew_margin           20
set port_buffer_cell      BUFx2_ASAP7_75t_L
set hold_margin           10

# The SRAM inputs are held to the raised hold uncertainty of the B0 stepping
# already in A0, because the ECO freezes the clock tree.
set ram_hold_uncertainty  10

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
  # A grade may steer sizing and buffering (opt_config, the options of
  # set_opt_config); A0 sets none.
  if {[info exists ::opt_config]} {
    set_opt_config {*}$::opt_config
  }
}

# The ports' budgets are set against the register nearest the mean clock
# arrival, which the constraints pick when they are read. Every stage reads
# them before any parasitics, so after the tree the pick comes from
# wire-free arrivals, while sign-off picks with its extracted wires. A
# revision may set port_reference_with_parasitics to have the constraints
# read again each time parasitics are estimated or extracted, so that the
# pick sees the wires. A0 and the grade keep the pick from wire-free
# arrivals.
proc refresh_port_reference {} {
  if {![info exists ::port_reference_with_parasitics] || !$::port_reference_with_parasitics} {
    return
  }
  tee -variable sdc_log [list read_sdc $::env(SDC_FLOW)]
  if {[regexp -nocase {warning} $sdc_log]} {
    error "[file tail $::env(SDC_FLOW)] did not read cleanly again"
  }
}

# A grade may size for setup under a looser transition limit than its
# constraints' (sizing_max_transition, in ps): the placer's timing-driven
# sizing and setup repair then choose cells for speed and area, and the
# transition repair that follows them works to the constraints' limit with
# the slew margin. A0 sets none, and its repairs run as they stand.
proc design_max_transition {} {
  set limit ""
  set file [open $::env(SDC_FLOW)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
      set limit $value
    }
  }
  close $file
  if {$limit eq ""} {
    error "no data transition limit in [file tail $::env(SDC_FLOW)]"
  }
  return $limit
}

proc begin_sizing_limit {} {
  if {[info exists ::sizing_max_transition]} {
    set_max_transition $::sizing_max_transition [current_design]
  }
}

proc end_sizing_limit {} {
  if {[info exists ::sizing_max_transition]} {
    set_max_transition [design_max_transition] [current_design]
  }
}

# A grade may give setup repair options of its own (setup_repair_options,
# a list of repair_timing's options), which a stage's settings set for that
# stage alone. A0 sets none, and its repair runs as it stands.
proc repair_setup {} {
  begin_sizing_limit
  set options {}
  if {[info exists ::setup_repair_options]} {
    set options $::setup_repair_options
  }
  repair_timing -setup {*}$options
  if {[info exists ::sizing_max_transition]} {
    end_sizing_limit
    repair_design -slew_margin $::slew_margin
  }
}

# Hold repair pads ends with the buffers that the dont_use list leaves. A
# grade may free delay cells for it alone (hold_buffer_cells, cell names):
# they are freed for the repair and barred again after it, so that no other
# step chooses them, and transition repair follows. A grade may also have
# the inputs' hold repaired against a minimum delay below the constraints'
# 0 (input_hold_margin, ps), for the repair alone. A0 sets neither, and its
# repair runs as it stands.
proc set_input_hold {delay} {
  if {[info commands at_mean_arrival] eq ""} {
    error "the constraints define no at_mean_arrival for the ports' budgets"
  }
  set_input_delay {*}[at_mean_arrival clk] -min $delay [all_inputs -no_clocks]
}

proc repair_hold {margin} {
  if {[info exists ::hold_buffer_cells]} {
    unset_dont_use $::hold_buffer_cells
  }
  if {[info exists ::input_hold_margin]} {
    set_input_hold [expr {-$::input_hold_margin}]
  }
  repair_timing -hold -hold_margin $margin
  if {[info exists ::input_hold_margin]} {
    set_input_hold 0
  }
  if {[info exists ::hold_buffer_cells]} {
    set_dont_use $::hold_buffer_cells
    # A delay cell is a weak driver: where hold repair left one on a long
    # wire, transition repair sizes it up.
    repair_design -slew_margin $::slew_margin
  }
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
# Port buffers
# ---------------------------------------------------------------------------

# A port is buffered when its net joins it to a single repeater and nothing
# else.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![is_repeater $inst]} {
    return ""
  }
  return $inst
}

proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] ne "clk" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" &&
        [port_buffer $bterm] eq ""} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Sign-off wants a buffer at every port that switches. buffer_ports leaves
# out inputs under case analysis and ports it finds constant, and setup
# repair took out the buffers of rst_n and three data inputs, so the rest
# get one by insert_buffer and every port buffer is kept from repair.
proc buffer_every_port {stage} {
  set added 0
  foreach bterm [unbuffered_ports] {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name port_$name -net_name port_$name
    incr added
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set inst [port_buffer $bterm]
    if {$inst ne ""} {
      $inst setDoNotTouch 1
    }
  }
  check_port_buffers $stage
  puts "$stage: $added ports buffered by insert_buffer"
}

proc check_port_buffers {stage} {
  set ports [unbuffered_ports]
  if {[llength $ports] > 0} {
    error "$stage: [llength $ports] ports have no buffer, such as [[lindex $ports 0] getName]"
  }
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

# Clock arrival at the flip-flops and clock gates, SRAMs aside, late at SS
# and early at FF. Before the tree every arrival is ideal. A spare flop's
# clock is tied, so it has no arrival and is left out.
proc register_clock_figures {} {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::ram_master} {
      continue
    }
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {[catch {expr {abs($late_arrival) < 1e9 && abs($early_arrival) < 1e9}} finite] || !$finite} {
      continue
    }
    lappend late $late_arrival
    lappend early $early_arrival
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  return [list [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

# Hold repair names its buffers hold<N>.
proc hold_buffer_figures {} {
  set count 0
  set area 0.0
  set cell_area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  return [list $count [expr {100.0 * $area / $cell_area}]]
}

proc report_stage {stage {extra {}}} {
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
  lassign [register_clock_figures] late_min late_max early_min early_max
  puts $summary [format "%-22s %10.1f" clock_late_min_ps $late_min]
  puts $summary [format "%-22s %10.1f" clock_late_max_ps $late_max]
  puts $summary [format "%-22s %10.1f" clock_skew_ss_ps [expr {$late_max - $late_min}]]
  puts $summary [format "%-22s %10.1f" clock_early_min_ps $early_min]
  puts $summary [format "%-22s %10.1f" clock_early_max_ps $early_max]
  puts $summary [format "%-22s %10.1f" clock_skew_ff_ps [expr {$early_max - $early_min}]]
  lassign [hold_buffer_figures] hold_count hold_share
  puts $summary [format "%-22s %10d" hold_buffers $hold_count]
  puts $summary [format "%-22s %10.2f" hold_buffer_area_pct $hold_share]
  puts $summary [format "%-22s %10d" cells $cells]
  puts $summary [format "%-22s %10.2f" utilization_pct [expr {100.0 * $area / $core_area}]]
  foreach {label value} $extra {
    puts $summary [format "%-22s %10s" $label $value]
  }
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

# A clock gate has the kit's ICG pins. A bank's macro clock may pass one.
set gate_clock_pin        CLK
set gate_output_pin       GCLK

proc is_clock_gate {inst} {
  expr {[$inst findITerm $::gate_clock_pin] ne "NULL" && [$inst findITerm $::gate_output_pin] ne "NULL"}
}

proc clock_cell_input {inst} {
  expr {[is_clock_gate $inst] ? $::gate_clock_pin : "A"}
}

proc clock_cell_output {inst} {
  expr {[is_clock_gate $inst] ? $::gate_output_pin : "Y"}
}

# The clock gate that drives a pin's net, or NULL
proc ram_clock_gate {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_clock_gate $inst] &&
        [[$iterm getMTerm] getName] eq $::gate_output_pin} {
      return $inst
    }
  }
  return NULL
}

# The tap on the tree is the first net up from the SRAM clock pin that is
# not one of the bank's own clock nets.
proc ram_clock_tap {ram} {
  set net [[$ram findITerm $::ram_clock_pin] getNet]
  while {[string match *ram_clock* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set net [[$inst findITerm [clock_cell_input $inst]] getNet]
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

# ---------------------------------------------------------------------------
# Grades and revisions
# ---------------------------------------------------------------------------

# A grade of the block (make GRADE=...) keeps its changed settings in a
# folder of its own, grade_<name>, and a revision laid out from synthesis
# on (make REVISION=...) in revision_<name>. Each is read after the stage's
# own settings: its common.tcl first, then the stage's file. Options that
# belong to the layout tool alone stand in a folder of the same name under
# the tool's settings (PNR_SETTINGS, which the make include sets), read
# the same way after these. A0 sets neither.
set grade_settings_dir [file dirname [info script]]

proc grade_settings {stage} {
  foreach {variable prefix} {FLOW_GRADE grade_ FLOW_REVISION revision_} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      continue
    }
    set folder [file join $::grade_settings_dir $prefix$::env($variable)]
    if {![file isdirectory $folder]} {
      error "$::env($variable) has no settings folder [file tail $folder]"
    }
    if {![info exists ::env(PNR_SETTINGS)] || ![file isdirectory $::env(PNR_SETTINGS)]} {
      error "PNR_SETTINGS does not name the layout tool's settings folder"
    }
    set folders [list $folder]
    set tool_folder [file join $::env(PNR_SETTINGS) $prefix$::env($variable)]
    if {[file isdirectory $tool_folder]} {
      lappend folders $tool_folder
    }
    foreach folder $folders {
      foreach name [list common $stage] {
        set file [file join $folder $name.tcl]
        if {[file exists $file]} {
          uplevel #0 [list source $file]
        }
      }
    }
  }
}
