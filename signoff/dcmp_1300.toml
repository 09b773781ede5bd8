# ============================================================================
# dcmp_1300.toml : sign-off configuration of the 1.3 GHz grade of dcmp
# ============================================================================

include = "signoff/dcmp_1300.limits.toml"

# The grade's design file: the same RTL and bench, with the clock at
# 0.769 ns, which the bench and the power check take as their period
design  = "design_1300.json"

[files]
synth = "build/syn_1300/dcmp.v"
def   = "build/flow_1300/final.def"
gds   = "build/flow_1300/final.gds"

# SRAM macro with the project's whole-word model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

# Modes, at the grade's period, uncertainties and transition limit
[[mode]]
name = "func"
sdc  = ["constraints/func_1300.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1300.sdc"]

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

# The footprint of A0: the grade's pins, their order and the outline equal
# those of A0's routed layout, so that the top can take either part.
[frozen]
start  = "build/flow/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = """\
The grade is a layout of its own, from its own netlist, so only the \
footprint is held to A0's: the die, and each pin's place, layer and order."""

# Faults of the own checks on the grade's layouts. A layout fault writes its
# damaged copy over the layout that the check reads, in the copy of the
# project that it runs in.
[[fault]]
name    = "scan_chain_cut"
build   = "make GRADE=1300 fault_layout FAULT=scan_cut FAULT_INPUT=build/flow_1300/placed.def FAULT_OUTPUT=build/flow_1300/placed.def"
command = "make GRADE=1300 check_scan CHECK_LAYOUT=build/flow_1300/placed.def"
says    = "scan_shift FAIL: 1 of 8 chains broken"
needs   = ["build/flow_1300/placed.def"]

[[fault]]
name    = "slvt_swap"
build   = "make GRADE=1300 fault_layout FAULT=slvt_swap FAULT_INPUT=build/flow_1300/placed.def FAULT_OUTPUT=build/flow_1300/placed.def"
command = "make GRADE=1300 check_metrics CHECK_LAYOUT=build/flow_1300/placed.def"
says    = "FAIL  slvt_share"
needs   = ["build/flow_1300/placed.def"]

[[fault]]
name    = "ingress_pin_moved"
build   = "make GRADE=1300 fault_layout FAULT=pin_moved FAULT_INPUT=build/flow_1300/placed.def FAULT_OUTPUT=build/flow_1300/placed.def"
command = "make GRADE=1300 check_floorplan CHECK_LAYOUT=build/flow_1300/placed.def"
says    = "FAIL  pin_sides"
needs   = ["build/flow_1300/placed.def"]

# The fast corner alone, which the clean layout passes
[[fault]]
name    = "weak_clock_buffer"
build   = "make GRADE=1300 fault_layout FAULT=clock_weak FAULT_INPUT=build/flow_1300/final.def FAULT_OUTPUT=build/flow_1300/final.def"
command = "make GRADE=1300 check_clock_slew CHECK_LAYOUT=build/flow_1300/final.def CLOCK_CORNERS=ff"
says    = "FAIL  clock_slew_ff"
needs   = ["build/flow_1300/final.def"]
