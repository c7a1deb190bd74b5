source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/6_cts.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# GLOBAL ROUTE
# The clock nets take the upper pair of layers, on which the tree was
# estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# CLOCK NET RULES
# A clock gate copy drives its dozen flops directly, so its net is a leaf, yet
# it kept the tree's double-spacing rule. At the top about 250 such nets in
# the 10 um west strip, held to the clock layers with that rule, kept global
# routing in its congestion passes for hours (GRT-0273, run 015). With
# CLOCK_NDR = branches the leaf nets lose the rule, with none every clock net.
proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
if {[info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) ne "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ($::env(CLOCK_NDR) eq "none" || [clock_leaf $net])} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Clock net rules: $cleared nets lose the double-spacing rule"
}

# A few overflowing edges are left to the detailed router and reported, so
# that the run goes on. The count is the number of congested edges, and the
# router writes no report where none is congested.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $count
}

# DESIGN REPAIR
# Slew and capacitance are repaired on placement parasitics and the new
# buffers legalized before global routing. On routed parasitics, design
# repair put a wire buffer on a hold SRAM of the bank, and the incremental
# router stopped on that net with a heap underflow (GRT-0183, run 022), so
# only a level that sets GRT_ROUTED_DESIGN_REPAIR repairs again below.
# A level may also bound the fanout here (GRT_MAX_FANOUT). An inverter of the bank
# drove 44 loads over 27 um by 30 um, which the placement estimate
# passed and the routed net missed at 427 ps (run 022).
estimate_parasitics -placement
if {[info exists ::env(GRT_MAX_FANOUT)]} {
  set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
}
repair_design -slew_margin $::env(GRT_REPAIR_SLEW_MARGIN)
detailed_placement

file delete $reports/7_grt_congestion.rpt $reports/7_grt_congestion_repair.rpt
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $reports/7_grt_congestion.rpt -verbose -allow_congestion
puts "Global route overflow before repair: [overflow_count $reports/7_grt_congestion.rpt] edges"

# TIMING REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
puts "Setup WNS before repair (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Hold WNS before repair (fast): [format %.1f [sta::worst_slack -min -scene fast]] ps"
# A level with GRT_INCREMENTAL_REPAIR keeps the first route and routes only
# the nets that repair changes. Routed again from scratch after repair, the
# top's ingress nets took other layers and detours around 3 congested edges,
# and setup went from +0.1 ps on the first route to -84.2 ps (run 029).
set incremental [expr {[info exists ::env(GRT_INCREMENTAL_REPAIR)] && $::env(GRT_INCREMENTAL_REPAIR)}]
if {$incremental} {
  global_route -start_incremental -allow_congestion
}
if {[info exists ::env(GRT_ROUTED_DESIGN_REPAIR)] && $::env(GRT_ROUTED_DESIGN_REPAIR)} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
}
if {$::env(GRT_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
}
repair_hold
detailed_placement

# GLOBAL ROUTE AFTER REPAIR
# The incremental router stopped on the bank with an edge usage of 65535
# (GRT-0228), so the other levels route the repaired design again from
# scratch.
if {$incremental} {
  global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repair.rpt
} else {
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $reports/7_grt_congestion_repair.rpt -verbose -allow_congestion
}
puts "Global route overflow: [overflow_count $reports/7_grt_congestion_repair.rpt] edges"
connect_supplies
if {[catch {tee -quiet -variable messages {check_placement -verbose}}]} {
  puts $messages
  utl::error FLW 171 "placement after global-route repair is not legal"
}
check_constrained

save_stage 7_grt

# REPORTS
estimate_parasitics -global_routing
tee -quiet -file $reports/7_grt_setup.rpt {report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded}
tee -quiet -file $reports/7_grt_hold.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded}
tee -quiet -file $reports/7_grt_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "Setup WNS (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts "Hold WNS (slow): [format %.1f [sta::worst_slack -min -scene slow]] ps"
puts "Hold WNS (fast): [format %.1f [sta::worst_slack -min -scene fast]] ps"
report_design_area
