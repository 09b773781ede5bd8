# ============================================================================
# dcmp_c1.toml : sign-off configuration of the C1 revision of dcmp
# ============================================================================

include = "signoff/dcmp_c1.limits.toml"

# C1's design file: the released RTL and bench with the patches of eco/,
# applied by make to a copy in build/c1/src
design  = "design_c1.json"

[files]
synth = "build/c1/syn/dcmp.v"
def   = "build/c1/c1.def"
gds   = "build/c1/c1.gds"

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

# Metal-only change on the routed C0 layout
[frozen]
start  = "build/c0/c0.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = """\
The change connects spare cells of C0 by metal alone, so every cell keeps \
its master and place, fill included. Only the changed nets are routed, \
with every other wire held."""

# Change list of the patch
[[rebuilt]]
committed = "eco/c1_changes.txt"
built     = "build/c1/c1_changes.txt"

# The spare list of the base, unchanged
[[rebuilt]]
committed = "eco/c0_spares.txt"
built     = "build/c0/c0_spares.txt"

# Mutants of the two selections, one at each site
[[fault]]
name  = "c1_ingress_slot_field"
build = "patch -p1 -d build/c1/src < tests/faults/c1_ingress_slot_field.patch"
fails = "bench"

[[fault]]
name  = "c1_sched_slot_zero"
build = "patch -p1 -d build/c1/src < tests/faults/c1_sched_slot_zero.patch"
fails = "bench"
