# ============================================================================
# dcmp.toml : sign-off configuration of the dcmp block
# ============================================================================

include = "signoff/dcmp.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/dcmp.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# SRAM macro with the project's whole-word model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# Faults of the own checks. A layout fault writes its damaged copy over the
# layout that the check reads, in the copy of the project that it runs in.
[[fault]]
name    = "scan_chain_cut"
build   = "make fault_layout FAULT=scan_cut FAULT_INPUT=build/flow/placed.def FAULT_OUTPUT=build/flow/placed.def"
command = "make check_scan CHECK_LAYOUT=build/flow/placed.def"
says    = "scan_shift FAIL: 1 of 8 chains broken"
needs   = ["build/flow/placed.def"]

[[fault]]
name    = "egress_pointers_unreset"
patch   = "tests/faults/egress_pointers_unreset.patch"
command = "make check_reset"
says    = "reset_x FAIL"

[[fault]]
name    = "slvt_swap"
build   = "make fault_layout FAULT=slvt_swap FAULT_INPUT=build/flow/placed.def FAULT_OUTPUT=build/flow/placed.def"
command = "make check_metrics CHECK_LAYOUT=build/flow/placed.def"
says    = "FAIL  slvt_share"
needs   = ["build/flow/placed.def"]

[[fault]]
name    = "ingress_pin_moved"
build   = "make fault_layout FAULT=pin_moved FAULT_INPUT=build/flow/placed.def FAULT_OUTPUT=build/flow/placed.def"
command = "make check_floorplan CHECK_LAYOUT=build/flow/placed.def"
says    = "FAIL  pin_sides"
needs   = ["build/flow/placed.def"]

# The fast corner alone, which the clean layout passes
[[fault]]
name    = "weak_clock_buffer"
build   = "make fault_layout FAULT=clock_weak FAULT_INPUT=build/flow/final.def FAULT_OUTPUT=build/flow/final.def"
command = "make check_clock_slew CHECK_LAYOUT=build/flow/final.def CLOCK_CORNERS=ff"
says    = "FAIL  clock_slew_ff"
needs   = ["build/flow/final.def"]
