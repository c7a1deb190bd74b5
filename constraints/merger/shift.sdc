# PORT BUDGETS
set clk_period 5000
set input_outside [expr {0.60 * $clk_period}]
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
# Scan enable is high throughout shift, so every flop takes its scan input and every clock gate is held open.
# OpenSTA passes no rising edge through a gate held open, so its own sessions leave the gated flops untimed here.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high throughout shift, so the reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so their delays take 10% each way and their setup and hold margins grow by 10%
set srams [get_lib_cells */fakeregfile_128x64]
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

# RELEASES FROM THE BANKS
set release_inputs [get_ports {rel0_valid rel0_data* rel1_valid rel1_data* rel2_valid rel2_data* rel3_valid rel3_data*}]
set credit_outputs [get_ports {rel0_credit rel1_credit rel2_credit rel3_credit}]
set_input_delay {*}$outside -max $input_outside $release_inputs
set_input_delay {*}$outside -min 0 $release_inputs
set_output_delay {*}$outside -max $output_outside $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# EGRESS TO THE DMA
set egress_outputs [get_ports {out_valid out_data* out_keep*}]
set_output_delay {*}$outside -max $output_outside $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $input_outside [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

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
# Through the bypass rst_n is an ordinary input in this mode, and it still reaches the synchronizer asynchronously
set_input_delay {*}$outside -max $other_outside [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# Timing repair may swap a synchronizer stage to another threshold voltage (run 020: SLVT).
set reset_synchronizer [get_cells -hierarchical -filter "ref_name =~ DFFASRHQNx1_ASAP7_75t_*"]
# Its release, counted from the clock edge, must reach both stages within one period
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizer
# The removal check is void on a synchronizer, which resolves a release in any phase
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizer
