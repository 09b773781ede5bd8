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
