source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name. SE joins scan_en, and SI takes the flop's own QN until the
# chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
    continue
  }
  set scan_kind [dict get [string map {: " "} $::env(SCAN_FLOP_MAP)] $kind]
  set scan_master [$db findMaster ${scan_kind}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan flops: $swapped plain flops replaced"

# CONSTRAINTS
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(PNR_DONT_USE)
check_constrained

# CORE AND TRACKS
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $::env(CORE_WIDTH)}]
set core_top [expr {$margin + $::env(CORE_HEIGHT)}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACROS, PINS AND BLOCKAGES
source $::env(FLOORPLAN_TCL)
check_macros
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 104 "port [$bterm getName] has no pin"
  }
}

# ROWS AND TAPS
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# NETLIST CLEAN-UP
# Synthesis buffers are taken out here, because repair after global placement
# buffers by distance. A buffer between two ports stays, because removing it
# leaves two output ports on one net and the netlist drives the signal twice.
set removable {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
    continue
  }
  set port_nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      incr port_nets
    }
  }
  if {$port_nets < 2} {
    lappend removable [$inst getName]
  }
}
if {[llength $removable] > 0} {
  remove_buffers {*}$removable
}
report_design_area
save_stage 2_floorplan
