# ============================================================================
# dcmp_b0.toml : sign-off configuration of the B0 stepping of dcmp
# ============================================================================

include = "signoff/dcmp_b0.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/dcmp.v"
def   = "build/eco/b0.def"
gds   = "build/eco/b0.gds"

# SRAM macro with the project's whole-word model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

# Modes, with the B0 hold uncertainty and transition limit
[[mode]]
name = "func"
sdc  = ["constraints/func_b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_b0.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and their chains are inserted by the layout flow"

# Reset synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the port and passes a two-stage synchronizer"

# ECO on the routed A0 layout
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = """\
Placement is not kept whole, because the ECO adds and resizes cells and \
legalization moves some neighbours aside. Their number is held to the \
stepping's limits by make check_b0."""

# Change list of the ECO
[[rebuilt]]
committed = "eco/b0_changes.txt"
built     = "build/eco/b0_changes.txt"

# Change guard on a layout with one A0 cell removed
[[fault]]
name    = "b0_cell_removed"
build   = "tclsh tests/faults/b0_layout_faults.tcl removed build/eco/b0.def"
command = "make check_b0"
says    = "FAIL  removed"
needs   = ["build/eco/b0.def", "build/flow/final.def"]

# Change guard on a layout with 4% of the A0 cells moved by one site
[[fault]]
name    = "b0_cells_displaced"
build   = "tclsh tests/faults/b0_layout_faults.tcl displaced build/eco/b0.def"
command = "make check_b0"
says    = "FAIL  displaced"
needs   = ["build/eco/b0.def", "build/flow/final.def"]

# Supply wiring guard on a layout with one VDD shape missing
[[fault]]
name    = "b0_supply_changed"
build   = "tclsh tests/faults/b0_layout_faults.tcl supply build/eco/b0.def"
command = "make check_b0"
says    = "FAIL  supply_VDD"
needs   = ["build/eco/b0.def", "build/flow/final.def"]
