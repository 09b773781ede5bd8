# ============================================================================
# layout/grade_1300/route.tcl : laypnr's own options of the 1.3 GHz grade,
# for the routing stage
# ============================================================================

# repair_timing -setup -few_cells: setup repair on global routes changes
# the cells of the failing paths alone. Without the option it sized every
# cell together, 13,186 of them for 8 failing ends, added 41 um2 and left
# -0.5 ps at SS by the flow's timer, and the cells that it sped up took
# more hold buffers after it. With the option alone, the same layout routed
# at 56.48% with +5.9 ps (run r31). Setup repair at the clock tree stage
# keeps sizing every cell: the option there too left 39 um2 more on the
# global routes.
set setup_repair_options  -few_cells
