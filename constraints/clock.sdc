# ============================================================================
# clock.sdc : clock, variation and limits of every mode
# ============================================================================

# Clock
# A second reading in the same mode, as after the clock tree, keeps the clock
# as it stands, so that the reading gives no warning of a clock defined anew.
set existing [get_clocks -quiet clk]
if {![llength $existing] || abs([get_property $existing period] - $clock_period) > 0.5} {
    create_clock -name clk -period $clock_period [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]
