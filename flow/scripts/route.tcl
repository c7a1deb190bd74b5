source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/7_grt.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports/8_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/8_route_drc.rpt]]]]
puts "Routing violations: $violations"

# ANTENNAS
# The technology LEF carries no antenna rules, so the check has nothing to
# find. It runs to show that.
tee -quiet -variable messages {check_antennas -verbose}
puts $messages

# FILL
filler_placement $::env(FILL_CELLS)
connect_supplies
if {[catch {tee -quiet -variable messages {check_placement -verbose}}]} {
  puts $messages
  utl::error FLW 181 "placement after fill is not legal"
}

# A level whose routed-database ECO stage follows, and routes the nets named
# in this route's violations again (ROUTE_ECO_DRC_NETS), leaves them to that
# stage, which stops on any violation that it leaves (FLW-403). Every other
# level stops here.
save_stage 8_route
if {$violations > 0} {
  if {[info exists ::env(ROUTE_ECO_FOLLOWS)] && $::env(ROUTE_ECO_FOLLOWS) && $::env(ROUTE_ECO_DRC_NETS)} {
    puts "Routing violations left to the routed-database ECO stage: $violations"
  } else {
    utl::error FLW 182 "$violations routing violations are left"
  }
}
