source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

set ::clock_tree_built 1

# A run that must be judged before its detailed route ends may name an
# earlier stage (FINAL_SOURCE=7_grt): its GDS then has no signal wires. The
# top names its routed-database ECO (8_route_eco).
set source 8_route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
open_stage $::env(BUILD_DIR)/$source.odb
puts "Final stage from $source"
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# A net that shares its name with a cell reads in SPEF as a pin of that
# cell, so such a net is renamed before the database and views are written.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Scan port buffers from a tree stage older than run 018 carry the port's
# bit in brackets inside their names (scan_in[0]_buffered), which
# sign-off reads from the SPEF as a bus bit, so their nets had no parasitics
# and the power run stopped (run 018). They take the names the tree stage
# now gives them.
# The top's input port buffers of the same databases (port_buffer_in1_data[104]
# and its net port_buffer_in1_data[104]130) stopped the top's power run in the
# same way (run 019), and lose their brackets too.
foreach object [concat [$block getNets] [$block getInsts]] {
  if {[regexp {^(scan_port_buffer_)?(scan_(in|out))\[(\d+)\](_buffered)?$} [$object getName] -> prefix port direction bit suffix]
      && "$prefix$suffix" ne ""} {
    $object rename ${prefix}${port}_${bit}${suffix}
  } elseif {[regexp {^port_buffer_.*[][]} [$object getName]]} {
    $object rename [string map {[ _ ] _} [$object getName]]
  }
}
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
# Without detailed wires there is nothing to extract, so such a run writes
# the placement estimate of each corner instead (9_final_CORNER.spef).
if {[string match 8_route* $source]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BUILD_DIR)/9_final.spef

  # An estimate left by an earlier unrouted run would be read in place of
  # this extraction by the flat timing scripts (run 018).
  foreach corner $::env(CORNERS) {
    file delete $::env(BUILD_DIR)/9_final_$corner.spef
  }
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement -spef_file $::env(BUILD_DIR)/9_final.spef
}
foreach corner $::env(CORNERS) {
  set spef $::env(BUILD_DIR)/9_final_$corner.spef
  if {[string match 8_route* $source]} {
    set spef $::env(BUILD_DIR)/9_final.spef
  }
  read_spef -corner $corner $spef
}
# The port budgets count from the mean clock arrival on these parasitics, as
# at sign-off (run 027: read before them, 0.0 ps against sign-off's -10.4 ps).
read_constraints $::env(SDC_FILE)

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
