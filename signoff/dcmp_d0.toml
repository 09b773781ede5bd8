# ============================================================================
# dcmp_d0.toml : sign-off configuration of the D0 stepping of dcmp
# ============================================================================

include = "signoff/dcmp_d0.limits.toml"

# D0's design file: the released RTL with C1's change and the clock gates,
# and C1's bench, applied by make to a copy in build/d0/src
design  = "design_d0.json"

[files]
synth = "build/d0/syn/dcmp.v"
def   = "build/d0/flow/final.def"
gds   = "build/d0/flow/final.gds"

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

# Mutants of the new gate enables, one on an SRAM gate and one on a
# sequence queue entry's gate
[[fault]]
name  = "d0_ram_gate_early"
build = "patch -p1 -d build/d0/src < tests/faults/d0_ram_gate_early.patch"
fails = "bench"

[[fault]]
name  = "d0_queue_entry_wrong"
build = "patch -p1 -d build/d0/src < tests/faults/d0_queue_entry_wrong.patch"
fails = "bench"

# The footprint of A0: D0's pins, their order and the outline equal those of
# A0's routed layout, so that the top can take any stepping.
[frozen]
start  = "build/flow/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = """\
D0 is an all-layer stepping laid out from its own netlist, so only the \
footprint is held to A0's: the die, and each pin's place, layer and order."""

# Spare list of the clock tree stage
[[rebuilt]]
committed = "eco/d0_spares.txt"
built     = "build/d0/flow/spares.txt"

# Spare guard of the clock check on a layout whose spare flop drives logic
[[fault]]
name    = "d0_spare_used"
build   = "make REVISION=d0 fault_layout FAULT_SCRIPT=tests/faults/c0_layout_faults.tcl FAULT=spare_used FAULT_INPUT=build/d0/flow/final.def FAULT_OUTPUT=build/d0/flow/final.def SPARE_LIST=eco/d0_spares.txt"
command = "make REVISION=d0 -o build/d0/flow/final.def check_clock CHECK_LAYOUT=build/d0/flow/final.def SPARE_LIST=eco/d0_spares.txt"
says    = "FAIL  insertion"
needs   = ["build/d0/flow/final.def"]

# Spare guard of the metrics check on a layout with one listed spare removed
[[fault]]
name    = "d0_spare_missing"
build   = "make REVISION=d0 fault_layout FAULT_SCRIPT=tests/faults/c0_layout_faults.tcl FAULT=spare_missing FAULT_INPUT=build/d0/flow/final.def FAULT_OUTPUT=build/d0/flow/final.def SPARE_LIST=eco/d0_spares.txt"
command = "make REVISION=d0 -o build/d0/flow/final.def check_metrics CHECK_LAYOUT=build/d0/flow/final.def SPARE_LIST=eco/d0_spares.txt"
says    = "FAIL  spares"
needs   = ["build/d0/flow/final.def"]
