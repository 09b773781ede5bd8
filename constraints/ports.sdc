# ============================================================================
# ports.sdc : drivers, loads and budgets of the ports
# ============================================================================

# Drivers and loads
# The block's timing model is written without the input driver, since the
# model would count it into every arc and the top adds its own.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $input_delay  [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0             [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_delay [all_outputs]
set_output_delay {*}$outside -min 0             [all_outputs]

# Reset
# rst_n is asynchronous and clears both stages of the reset synchronizer.
# Only the first stage can see its release change at a clock edge, since the
# second then samples the first stage's low output, and the two stages
# resolve that release. Its path is bounded to one clock period, port delay
# included, to keep the wire short.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]

# The edges of rst_n bear no relation to clk, so its hold is not checked.
set_false_path -hold -from [get_ports rst_n]
