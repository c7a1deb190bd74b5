source $::env(PROJECT_ROOT)/flow/scripts/scan_check.tcl

# The second flop of the shorter of the first two chains is spliced into the
# other chain behind its first flop. Between two chains of one clock this
# leaves them three flops apart, and at the top it puts a pclk flop into the
# clk chain.
lassign [scan::declared_chains] first_index - second_index -
set first [lindex [scan::trace_chain $first_index] 0]
set second [lindex [scan::trace_chain $second_index] 0]
if {[llength $first] < [llength $second]} {
  lassign [list $first $second] from into
} else {
  lassign [list $second $first] from into
}

# TAKE OUT
set moved [lindex $from 1]
set following [lindex $from 2]
set moved_input [[$moved findITerm SI] getNet]
[$following findITerm SI] disconnect
[$following findITerm SI] connect $moved_input
[$moved findITerm SI] disconnect

# PUT IN
set successor [lindex $into 1]
set successor_input [[$successor findITerm SI] getNet]
[$successor findITerm SI] disconnect
[$successor findITerm SI] connect [[$moved findITerm QN] getNet]
[$moved findITerm SI] connect $successor_input
puts "Moved [$moved getName] ahead of [$successor getName]"
