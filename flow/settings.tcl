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

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb.tmp
  file rename -force $::pnr_dir/$name.odb.tmp $::pnr_dir/$name.odb
}
