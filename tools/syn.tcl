# ============================================================================
# syn.tcl : synthesis of dcmp to ASAP7 gates
# ============================================================================

set out_dir $::env(SYN_DIR)

# Libraries
foreach lib $::env(SYN_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SYN_MACRO_LIB)
read_lef $::env(SYN_LEFS)

# Cells
# DFFHQx4 and DFFLQx4 have no scan twin, so they are barred to let every
# flip-flop become an SDFH. DFFASRHQNx1 stays, because the two reset
# synchronizer flops need its asynchronous clear and are never scanned.
set_dont_use {DFFHQx4_* DFFLQx4_*}

# Scan flip-flops come with the layout's scan swap, and no latch is wanted.
set_dont_use {SDF* DHL* DLL*}

# Cells the platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Design
read_rtl -top dcmp $::env(SYN_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYN_THREADS)

# Constraints
read_sdc -read_dir $::env(SYN_SDC_DIR) $::env(SYN_SDC)

# Clock gates
# An always-open gate would be dropped as a plain wire, so every instantiated
# ICG is held.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $clock_gates]} {
    error "no ICG instance found in the design"
}
set_dont_touch $clock_gates

# Synthesis
synthesize -stages $out_dir/stages

# Reports
report_results                                 > $out_dir/results.rpt
report_cell_usage                              > $out_dir/cells.rpt
report_estimate -path_count 4                  > $out_dir/estimate.rpt
report_checks -path_count 20                   > $out_dir/timing.rpt
report_checks -path_count 1000 -format end     > $out_dir/endpoints.rpt
report_check_types -max_slew -max_capacitance  > $out_dir/limits.rpt
write_register_record $out_dir/registers.tsv

# Cell counts
set all_cells [get_cells *]
set buffers   [get_cells -filter "is_buffer == true" *]
set ties      [get_cells -filter "ref_name =~ TIE*" *]
set slvt      [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set counts [open $out_dir/counts.rpt w]
puts $counts [format "%-24s %8d" cells [llength $all_cells]]
puts $counts [format "%-24s %8d" buffers [llength $buffers]]
puts $counts [format "%-24s %8d" ties [llength $ties]]
puts $counts [format "%-24s %8d" logic_cells [expr {[llength $all_cells] - [llength $buffers] - [llength $ties]}]]
puts $counts [format "%-24s %8d" clock_gates [llength $clock_gates]]
puts $counts [format "%-24s %8.1f" slvt_percent [expr {100.0 * [llength $slvt] / [llength $all_cells]}]]
close $counts

# Netlist
write_netlist $out_dir/dcmp.v
