source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

open_stage $::env(BUILD_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps feed the top's own cells in the strips and areas
# around the partitions. M6 to M9 run over the whole die.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
foreach {layer width pitch} $::env(UPPER_STRAPS) {
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart, below the deck's 45 nm spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Stock V8 arrays break the wide-wire cut rules between M8 and M9.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M5 straps are their supply pins, and the M6 straps land on them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {hazard_bank merger} \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
puts "Grid built after [expr {[clock seconds] - $::stage_start}] s"

# CONNECTIVITY
foreach net {VDD VSS} {
  tee -quiet -variable messages [list check_power_grid -net $net]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
  foreach line $problems {
    puts $line
  }
  if {[llength $problems] > 0} {
    utl::error FLW 231 "supply net $net is not fully connected"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 232 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# PORT BUFFERS
# The placement stage buffers the ports with buffer_ports, which leaves out
# inputs held by case analysis (scan_en, test_mode). Every input but the
# clocks therefore gets its buffer here, and buffer_ports then finds them
# buffered.
set buffer_cell [lindex [get_lib_cells */$::env(PORT_BUFFER_CELL)] 0]
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  if {[$bterm getName] in {clk pclk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  # No brackets in the name, which sign-off reads from the SPEF as a bus bit
  # (run 019).
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
    -buffer_name port_buffer_[string map {[ _ ] _} [$bterm getName]]
  incr inserted
}
puts "Port buffers: $inserted inputs"

save_stage 3_pdn

# STATIC IR DROP
source $::env(PROJECT_ROOT)/flow/release_unit/ir.tcl
