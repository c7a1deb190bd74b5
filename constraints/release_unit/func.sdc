# PORT BUDGETS
set clk_period 889
set pclk_period 10000
set ingress_outside 355
set egress_outside 445
set apb_outside 4500
set clk_other_outside [expr {0.30 * $clk_period}]
set pclk_other_outside [expr {0.30 * $pclk_period}]
set crossing_bound 889

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# pclk and clk are asynchronous. Every path between them ends on the first stage of a two-flop synchronizer
# (request, acknowledge) or is a held word (address, write data, read data) that the synchronized handshake qualifies.
# Each is bounded to one clk period, so a word settles before the handshake that samples it, and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and read data back to the APB side, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# MODE
# A flow run may leave scan and test control free (SDC_SCAN_FREE=1), so that its repair also sees the shift paths
if {!([info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE))} {
    # Scan enable is low in mission mode, so no shift path is timed and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is low in mission mode, so the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The partitions' SRAMs have a typical view only, so their delays take 10% each way and their setup and hold margins grow by 10%.
# They are present only where the partitions are read as netlists.
set srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
    set_timing_derate -early 1.10 -cell_check $srams
    set_timing_derate -late 1.10 -cell_check $srams
}

# PORT DRIVERS AND LOADS
set clock_ports [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] $clock_ports]
# A timing view is written without the clock driver (SDC_NO_CLOCK_DRIVER=1), which it would count into every arc
if {!([info exists ::env(SDC_NO_CLOCK_DRIVER)] && $::env(SDC_NO_CLOCK_DRIVER))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
}
set ready_outputs [get_ports {in0_ready in1_ready}]
set_load 5 $ready_outputs
set_load 10 [delete_from_list [all_outputs] $ready_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# INGRESS FROM THE PARSER
set ingress_inputs [get_ports {in0_valid in0_data* in1_valid in1_data*}]
set_input_delay {*}$outside -max $ingress_outside $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_outside $ready_outputs
set_output_delay {*}$outside -min 0 $ready_outputs

# EGRESS TO THE DMA
set egress_outputs [get_ports {out_valid out_data* out_keep*}]
set_output_delay {*}$outside -max $egress_outside $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $egress_outside [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_side -max $apb_outside $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max $apb_outside $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# SCAN AND TEST CONTROL
# Chains never mix clocks, and chain 11 holds the pclk flops
set pclk_scan_in [get_ports {scan_in[11]}]
set pclk_scan_out [get_ports {scan_out[11]}]
set control_inputs [get_ports {scan_en test_mode}]
set clk_scan_in [delete_from_list [get_ports scan_in*] $pclk_scan_in]
set clk_scan_out [delete_from_list [get_ports scan_out*] $pclk_scan_out]
set_input_delay {*}$outside -max $clk_other_outside [concat $control_inputs $clk_scan_in]
set_input_delay {*}$outside -min 0 [concat $control_inputs $clk_scan_in]
set_output_delay {*}$outside -max $clk_other_outside $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_side -max $pclk_other_outside $pclk_scan_in
set_input_delay {*}$apb_side -min 0 $pclk_scan_in
set_output_delay {*}$apb_side -max $pclk_other_outside $pclk_scan_out
set_output_delay {*}$apb_side -min 0 $pclk_scan_out

# RESETS
# rst_n and presetn are asynchronous, and with test mode low each reaches only reset synchronizers, whose two stages
# resolve its release. Their delays count from the clock edge, not from the tree, because the bounds below are all that time them.
set_input_delay -clock clk -max $clk_other_outside [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max $pclk_other_outside [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
# Timing repair may swap a synchronizer stage to another threshold voltage (run 020: SLVT).
set reset_synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQNx1_ASAP7_75t_*"]
# A partition read as a timing view keeps its synchronizer inside, so the reset ends at its rst_n pin
foreach partition [get_cells -quiet -filter "(ref_name == hazard_bank || ref_name == merger) && is_hierarchical == 0" *] {
    lappend reset_synchronizers {*}[get_pins [get_full_name $partition]/rst_n]
}
# Each release, counted from the clock edge, must reach both stages within one period of the synchronizer's clock
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn] -to $reset_synchronizers
# The removal check is void on a synchronizer, which resolves a release in any phase
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_synchronizers
# The core reset reaches each region of the top and each partition's rst_n pin through an AND of the synchronizer's output
# with that region's registered copy (u_reset_core_copy_*), which rises one cycle after the synchronizer. A release of the
# synchronizer therefore acts through the copy, and its direct path to a region has two cycles (the copy module asserts it).
set core_reset_release [get_cells {u_reset_core.u_stage2}]
set core_reset_copies [get_cells -quiet u_reset_core_copy_*]
set core_reset_regions [delete_from_list [all_registers] $core_reset_copies]
# A partition's rst_n pin is an endpoint only where the partition is read as a timing view, not in the flat netlist
foreach partition [get_cells -quiet -filter "(ref_name == hazard_bank || ref_name == merger) && is_hierarchical == 0" *] {
    lappend core_reset_regions {*}[get_pins [get_full_name $partition]/rst_n]
}
set_multicycle_path 2 -setup -from $core_reset_release -to $core_reset_regions
set_multicycle_path 1 -hold -from $core_reset_release -to $core_reset_regions
