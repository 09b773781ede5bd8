# ============================================================================
# floorplan.tcl : core outline, bank band, regions, taps and pins
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/floorplan.tcl
grade_settings floorplan

read_libraries
read_verilog $::env(NETLIST)
link_design dcmp

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set ram        [[ord::get_db] findMaster $ram_master]
set ram_width  [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set band_width [expr {$bank_count * $ram_width + $bank_count / 2 * $channel_width}]

set core_area   [expr {($cell_area * (1.0 + $expected_growth) + $macro_area) / $core_utilization}]

# The height is set first, to the nearest whole group of eight rows (2.16
# um), and the width is taken from it, up to the next step of four sites.
# Rounding both up would add up to a group of rows across the whole width.
# The banks are snapped so that their M4 pins sit on tracks of 48 nm pitch,
# and only then does a bank whose top is flush with the core also start on
# that grid.
set step        [expr {4 * $site_width}]
set row_group   [expr {8 * $row_height}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {max(1, round($core_height / $row_group)) * $row_group}]
set core_width  [expr {$core_area / $core_height}]
set core_width  [expr {max($core_width, $band_width + 2 * $min_side_width)}]
set core_width  [expr {ceil($core_width / $step - 1e-9) * $step}]

# The core may be taken as figures (core_size, width and height in um), so
# that the outline and pins stay as they are whatever the netlist's area.
# They must lie on the same grid of sites and row groups.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  foreach {figure grid} [list $core_width $step $core_height $row_group] {
    if {abs($figure / $grid - round($figure / $grid)) > 1e-6} {
      error "floorplan: core figure $figure um is off its grid of $grid um"
    }
  }
  puts [format "floorplan: core taken as figures, %.3f x %.3f um" $core_width $core_height]
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core sized %.1f um2, %.3f x %.3f um (%.1f um2)" \
  $cell_area $macro_area $core_area $core_width $core_height [expr {$core_width * $core_height}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

initialize_floorplan \
  -site $site_name \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_constraints $::env(SDC_FUNC)
check_endpoints floorplan

# ---------------------------------------------------------------------------
# Bank band
# ---------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  if {![regexp $bank_index_regexp [$inst getName] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != $bank_count} {
  error "floorplan: found [llength $banks] banks of $ram_master, expected $bank_count"
}
set indices [lmap entry $banks {lindex $entry 0}]
for {set index 0} {$index < $bank_count} {incr index} {
  if {[lindex $indices $index] != $index} {
    error "floorplan: bank indices are $indices, expected 0 to [expr {$bank_count - 1}]"
  }
}

set band_llx [expr {$core_llx + floor(($core_width - $band_width) / 2 / $step) * $step}]
set band_lly [expr {$core_ury - $ram_height}]
set pair_pitch [expr {2 * $ram_width + $channel_width}]

# Even banks are mirrored so that the pins of both banks in a pair face
# the channel between them.
set channels {}
foreach entry $banks {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set x [expr {$band_llx + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    set orientation MY
    lappend channels [list $pair [expr {$x + $ram_width}] [expr {$x + $ram_width + $channel_width}]]
  } else {
    set x [expr {$x + $ram_width + $channel_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $band_lly] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Channel fences and buffer strip
# ---------------------------------------------------------------------------

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Only the input registers of a pair's two banks may stand in its channel,
# because about 530 nets cross each channel mouth. Their fence covers the
# lower part of the channel only, since they also feed the bypass below the
# band while the SRAM's own inputs have setup slack to spare. The upper part
# is an exclusive region without members, which keeps every cell out but
# its taps. A hard blockage there would cover the taps, and a soft one lets
# repair buffers in.
foreach channel $channels {
  lassign $channel pair left right
  set region [odb::dbRegion_create $block channel_$pair]
  odb::dbBox_create $region [to_dbu [expr {$left + $macro_halo}]] [to_dbu $band_lly] \
    [to_dbu [expr {$right - $macro_halo}]] [to_dbu [expr {$band_lly + $channel_fence_height}]]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region channel_$pair]
  set members 0
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set ram_name [[lindex [lindex $banks $index] 1] getName]
    set prefix [string range $ram_name 0 [string last . $ram_name]]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first $prefix $name] == 0 && $name ne $ram_name} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    error "floorplan: no input registers found for channel $pair"
  }
  puts "floorplan: channel $pair holds $members cells"

  set keepout [odb::dbRegion_create $block keepout_$pair]
  odb::dbBox_create $keepout [to_dbu [expr {$left + $macro_halo}]] [to_dbu [expr {$band_lly + $channel_fence_height}]] \
    [to_dbu [expr {$right - $macro_halo}]] [to_dbu $core_ury]
  $keepout setRegionType EXCLUSIVE
  odb::dbGroup_create $keepout keepout_$pair
}

set strip_cells {}
set strip_area 0.0
foreach inst [$block getInsts] {
  foreach pattern $strip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      lappend strip_cells $inst
      set strip_area [expr {$strip_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      break
    }
  }
}
if {[llength $strip_cells] == 0} {
  error "floorplan: strip patterns $strip_patterns match no cell"
}
# The strip leaves the mouth of each channel free, because the channel's
# own nets turn down there. Below channel 1 they met the write-buffer
# nets at the strip's lower edge and used every vertical track. The strip
# is made taller by the width that it gives up, to keep its density.
set strip_parts {}
set part_left $band_llx
foreach channel $channels {
  lassign $channel pair left right
  lappend strip_parts [list $part_left $left]
  set part_left $right
}
lappend strip_parts [list $part_left [expr {$band_llx + $band_width}]]
set strip_width 0.0
foreach part $strip_parts {
  set strip_width [expr {$strip_width + [lindex $part 1] - [lindex $part 0]}]
}
set strip_height [expr {ceil($strip_area * (1.0 + $expected_growth) / $strip_density / $strip_width / $row_height) * $row_height}]
set strip_ury [expr {$band_lly - $macro_halo}]
set strip_lly [expr {$strip_ury - $strip_height}]

set region [odb::dbRegion_create $block buffer_strip]
foreach part $strip_parts {
  lassign $part left right
  odb::dbBox_create $region [to_dbu $left] [to_dbu $strip_lly] [to_dbu $right] [to_dbu $strip_ury]
}
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region buffer_strip]
foreach inst $strip_cells {
  $group addInst $inst
}
puts [format "floorplan: strip of %d cells, %.0f um2, %.2f um high" \
  [llength $strip_cells] $strip_area $strip_height]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The pins keep the edges, order and offsets of release 1.0, which the
# top level is wired to. Each offset counts from the die's lower left
# corner along its edge, so it stays on the same track.
set die_width  [expr {$core_urx + $core_margin}]
set die_height [expr {$core_ury + $core_margin}]
set plan [open [file join [file dirname [info script]] $pin_plan_file]]
set placed_pins 0
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "die"} {
    continue
  }
  lassign $line side offset layer name
  set half_width [expr {$pin_width / 2}]
  switch $side {
    west  { set location [list $half_width $offset];                     set size [list $pin_width $pin_depth] }
    east  { set location [list [expr {$die_width - $half_width}] $offset]; set size [list $pin_width $pin_depth] }
    south { set location [list $offset $half_width];                     set size [list $pin_depth $pin_width] }
    default { error "floorplan: pin $name on edge $side" }
  }
  set length [expr {$side eq "south" ? $die_width : $die_height}]
  if {$offset <= 0 || $offset >= $length} {
    error "floorplan: pin $name at $offset um is off its edge of $length um"
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr placed_pins
}
close $plan
if {$placed_pins != [llength [get_ports -filter "direction != inout" *]]} {
  error "floorplan: the pin plan places $placed_pins of [llength [get_ports *]] ports"
}

# ---------------------------------------------------------------------------
# Macro legality
# ---------------------------------------------------------------------------

check_macros floorplan
set core [$block getCoreArea]
foreach entry $banks {
  set inst [lindex $entry 1]
  if {[[$inst getBBox] yMax] != [$core yMax]} {
    error "floorplan: [$inst getName] is not flush with the north edge of the core"
  }
}

save_stage floorplan
