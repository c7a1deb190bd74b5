# PORT BUDGETS
set clk_period 889
set input_outside [expr {0.60 * $clk_period}]
set valid_outside [expr {0.55 * $clk_period}]
set output_outside [expr {0.65 * $clk_period}]
set other_outside [expr {0.30 * $clk_period}]
set reset_bound $clk_period

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# A flow run may leave scan and test control free (SDC_SCAN_FREE=1), so that its repair also sees the shift paths
if {!([info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE))} {
    # Scan enable is low in mission mode, so no shift path is timed and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is low in mission mode, so the reset synchronizer is in use
    set_case_analysis 0 [get_ports test_mode]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so their delays take 10% each way and their setup and hold margins grow by 10%
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
# A block's timing view is written without the clock driver (SDC_NO_CLOCK_DRIVER=1), which it would count into every arc
if {!([info exists ::env(SDC_NO_CLOCK_DRIVER)] && $::env(SDC_NO_CLOCK_DRIVER))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RECORDS FROM THE CROSSBAR
set record_inputs [get_ports {in0_data* in1_data*}]
set_input_delay {*}$outside -max $input_outside $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
# Each valid selects the stream for every bit of eight entries, about 2,000 loads, and no flop stands at its pin.
# The crossbar's valid registers reach these pins with 274 to 396 ps to spare at the top (run 027), so the valids
# take 55% of the period outside, and the bank keeps 400 ps for its fan-out.
set valid_inputs [get_ports {in0_valid in1_valid}]
set_input_delay {*}$outside -max $valid_outside $valid_inputs
set_input_delay {*}$outside -min 0 $valid_inputs
set_output_delay {*}$outside -max $output_outside [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# RELEASES TO THE MERGER
set release_outputs [get_ports {rel_valid rel_data*}]
set_output_delay {*}$outside -max $output_outside $release_outputs
set_output_delay {*}$outside -min 0 $release_outputs
set_input_delay {*}$outside -max $input_outside [get_ports rel_credit]
set_input_delay {*}$outside -min 0 [get_ports rel_credit]

# REGISTER ACCESS
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max $input_outside $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $output_outside $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# SCAN AND TEST CONTROL
set control_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $other_outside $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $other_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous, and with test mode low it reaches only the reset synchronizer, whose two stages resolve its release.
# Its delay counts from the clock edge, not from the tree, because the bound below is all that times it.
set_input_delay -clock clk -max $other_outside [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# Timing repair may swap a synchronizer stage to another threshold voltage (run 020: SLVT).
set reset_synchronizer [get_cells -hierarchical -filter "ref_name =~ DFFASRHQNx1_ASAP7_75t_*"]
# Its release, counted from the clock edge, must reach both stages within one period
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizer
# The removal check is void on a synchronizer, which resolves a release in any phase
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizer
