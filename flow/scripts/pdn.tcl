source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

open_stage $::env(BUILD_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND STRAPS
# The M5 straps are the partition's supply pins. They run over the SRAMs too,
# where they land on the macros' own M4 rails.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CONNECTIVITY
foreach net {VDD VSS} {
  tee -quiet -variable messages [list check_power_grid -net $net]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
  foreach line $problems {
    puts $line
  }
  if {[llength $problems] > 0} {
    utl::error FLW 131 "supply net $net is not fully connected"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 132 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

save_stage 3_pdn

# STATIC IR DROP
# The SRAMs draw the fixed powers of the IR budget. Sources sit on the M5
# straps, where the parent level's grid lands.
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(MACRO_POWER_MW) $master] / 1000.0}] -corner slow
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(BUILD_DIR)/ir_$net.csv
}
