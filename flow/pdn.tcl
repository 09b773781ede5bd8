# ============================================================================
# pdn.tcl : power grid from the rails to the M9 pins
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/pdn.tcl
grade_settings pdn

open_stage floorplan
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

proc add_strap {grid layer values} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width [dict get $values width] \
    -spacing [dict get $values spacing] \
    -pitch [dict get $values pitch] \
    -offset [dict get $values offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_strap core M5 $m5_strap
add_strap core M6 $m6_strap
add_strap core M7 $m7_strap
add_strap core M8 $m8_strap
add_strap core M9 $m9_strap

# The M6 to M7 and M8 to M9 vias get explicit cut pitches, because the
# default via arrays break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Bank grid
# ---------------------------------------------------------------------------

# The banks' supply pins are M4 bars across their full width, so the core's
# M5 straps that run over each bank drop vias onto them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $ram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Supply checks
# ---------------------------------------------------------------------------

check_supply_pins pdn

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# Each bank must take vias on both of its supply bars.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        if {[$wire getTechVia] ne "NULL"} {
          set bottom [[$wire getTechVia] getBottomLayer]
        } else {
          set bottom [[$wire getBlockVia] getBottomLayer]
        }
        if {[$bottom getName] eq "M4" &&
            [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "pdn: [$inst getName] $net_name is not reached by the grid"
    }
    puts "pdn: [$inst getName] $net_name takes $vias vias"
  }
}

save_stage pdn
