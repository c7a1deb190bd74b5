source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/8_route.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
connect_supplies
save_stage 9_final

# HAND-OFF VIEWS
# The GDS is streamed by the platform's KLayout script, which finds the LEFs
# relative to the DEF, so the DEF goes to the flow's results folder.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/9_final.v -remove_cells [find_physical_only_masters]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/9_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/9_final.spef
}

# TIMING
tee -quiet -file $reports/9_final_setup.rpt {report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded}
tee -quiet -file $reports/9_final_hold_slow.rpt {report_checks -path_delay min -scenes slow -group_path_count 20 -format full_clock_expanded}
tee -quiet -file $reports/9_final_hold_fast.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded}
tee -quiet -file $reports/9_final_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $reports/9_final_skew.rpt {report_clock_skew -setup}
puts "Setup WNS (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts "Hold WNS (slow): [format %.1f [sta::worst_slack -min -scene slow]] ps"
puts "Hold WNS (fast): [format %.1f [sta::worst_slack -min -scene fast]] ps"
report_design_area
