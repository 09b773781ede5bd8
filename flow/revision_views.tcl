# ============================================================================
# revision_views.tcl : database and netlist of a metal revision's DEF
# ============================================================================

source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl

set revision_def $::env(REVISION_DEF)
set revision     [file rootname $revision_def]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $revision_def

check_placement -verbose
check_supply_pins [file tail $revision]

write_db $revision.odb.tmp
file rename -force $revision.odb.tmp $revision.odb
write_verilog -remove_cells $filler_cells $revision.v
