# ============================================================================
# dcmp_c0.toml : sign-off configuration of the C0 revision of dcmp
# ============================================================================

include = "signoff/dcmp_c0.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/dcmp.v"
def   = "build/c0/c0.def"
gds   = "build/c0/c0.gds"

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

# Spares on the routed B0 layout
[frozen]
start  = "build/eco/b0.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*_flop"]
reason = """\
The spares take filler sites, and the sites that they leave free are \
filled again. No other cell moves, and every other cell of B0 keeps its \
place and its wiring. Each cluster's spare flip-flop, with its clock and \
data tied low, counts as an added register in the logic and as an added \
sink in the clock tree, so the spare flops stand under except. The check \
does not count fillers, so the removed fillers need no entry."""

# Spare list
[[rebuilt]]
committed = "eco/c0_spares.txt"
built     = "build/c0/c0_spares.txt"

# Spare guard of the clock check on a layout whose spare flop drives logic
[[fault]]
name    = "c0_spare_used"
build   = "make fault_layout FAULT_SCRIPT=tests/faults/c0_layout_faults.tcl FAULT=spare_used FAULT_INPUT=build/c0/c0.def FAULT_OUTPUT=build/c0/c0.def SPARE_LIST=eco/c0_spares.txt"
command = "make -o build/c0/c0.def check_clock CHECK_LAYOUT=build/c0/c0.def SPARE_LIST=eco/c0_spares.txt"
says    = "FAIL  insertion"
needs   = ["build/c0/c0.def"]

# Spare guard of the metrics check on a layout with one listed spare removed
[[fault]]
name    = "c0_spare_missing"
build   = "make fault_layout FAULT_SCRIPT=tests/faults/c0_layout_faults.tcl FAULT=spare_missing FAULT_INPUT=build/c0/c0.def FAULT_OUTPUT=build/c0/c0.def SPARE_LIST=eco/c0_spares.txt"
command = "make -o build/c0/c0.def check_metrics CHECK_LAYOUT=build/c0/c0.def SPARE_LIST=eco/c0_spares.txt"
says    = "FAIL  spares"
needs   = ["build/c0/c0.def"]
