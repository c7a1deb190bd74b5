source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

open_stage $::env(BUILD_DIR)/3_pdn.odb
set block [ord::get_db_block]
check_constrained
check_macros

# GLOBAL PLACEMENT
# Routability mode runs the global router at every step and is left to the
# congestion map after placement.
set padding [list -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)]
if {[info exists ::env(GPL_ROUTABILITY)] && $::env(GPL_ROUTABILITY)} {
  global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven {*}$padding
} else {
  global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$padding
}

# TIE CELLS
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex [get_lib_pins */$cell/$port] 0]
}

# SPARE CELLS
# Gates of mixed kinds in a grid over the spare region, a few sharing each tie
# cell, all dont_touch. The flops stay free for the tree builder, on the main
# clock and scan enable, with D and SI tied low until the chains are stitched.
if {[info exists ::env(SPARE_GATES)]} {
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set vt [string map {LVT L SLVT SL RVT R} [lindex $::env(ASAP7_USE_VT) 0]]
  lassign [[odb::dbStringProperty_find $block spare_region] getValue] left bottom right top
  set remaining [dict create {*}$::env(SPARE_GATES)]
  set kinds {}
  while {[dict size $remaining] > 0} {
    dict for {kind count} $remaining {
      lappend kinds $kind
      if {$count == 1} {
        dict unset remaining $kind
      } else {
        dict set remaining $kind [expr {$count - 1}]
      }
    }
  }
  for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
    set kinds [linsert $kinds [expr {($index * 2 + 1) * [llength $kinds] / ($::env(SPARE_FLOPS) * 2)}] SDFHx1]
  }

  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set count [llength $kinds]
  set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]

  set untouchable {}
  set gates 0
  set flops 0
  set ties 0
  foreach kind $kinds index [lsearch -all $kinds *] {
    set x [expr {$left + ($index % $columns + 0.5) * $width / $columns}]
    set y [expr {$bottom + ($index / $columns + 0.5) * $height / $rows}]
    if {$index % $::env(SPARE_TIE_FANOUT) == 0} {
      set tie_net [odb::dbNet_create $block spare_tie_net_$ties]
      set tie [odb::dbInst_create $block $tie_master spare_tie_$ties]
      [$tie findITerm $tie_port] connect $tie_net
      $tie setLocation [expr {round(($x - 0.6) * $units)}] [expr {round($y * $units)}]
      $tie setPlacementStatus PLACED
      lappend untouchable $tie
      incr ties
    }
    set master [$db findMaster ${kind}_ASAP7_75t_$vt]
    if {$kind eq "SDFHx1"} {
      set inst [odb::dbInst_create $block $master spare_flop_$flops]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SI] connect $tie_net
      incr flops
    } else {
      set inst [odb::dbInst_create $block $master spare_gate_$gates]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend untouchable $inst
      incr gates
    }
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
  }
  puts "Spare cells: $gates gates, $flops flops, $ties tie cells"
}
connect_supplies
if {[info exists untouchable]} {
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }
}

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 4_gpl
