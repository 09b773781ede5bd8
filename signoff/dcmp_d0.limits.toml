# Rowlock-DCMP D0 stepping sign-off limits: the power-recovered stepping,
# held to the specification's targets after the ECO (hold uncertainty
# 10 ps, max transition 110 ps) on the outline of release 1.1, with a
# power goal on the workload

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.110

# Functional clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# The decoder abuts the west edge; the DMA is across the tile
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports at the same shares of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 36.0]
output_pct = [0.0, 50.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Each SRAM counted at 4 mW for static IR drop
[power]
macro_mw.fakeram_256x128 = 4.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload: at least 0.9 beats per cycle
[[goal]]
figure = "bench_beats_per_kcycle"
min = 900

# First beat of a conflict-free sequence within 10 cycles of acceptance
[[goal]]
figure = "bench_first_beat_cycles"
max = 10

# Outline at 56% utilization of the routed area of release 1.0: about
# 9,760 um2 of standard cells, taps included, and 11,236 um2 of macros over
# a core of 37,493 um2, with its 2.16 um margin and the row and site grid
[[goal]]
figure = "die_area_um2"
max = 39300

# Power on the workload at TT, each SRAM counted at 4 mW: at most 70 mW,
# 20% below the 88.0 mW of C1, whose function D0 has
[[goal]]
figure = "power_mw"
max = 70.0
