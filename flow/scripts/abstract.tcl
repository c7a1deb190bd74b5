source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 151 "a timing view is written with one corner loaded, not $corner"
}
set ::clock_tree_built 1
open_stage $::env(ABSTRACT_SOURCE)
set block [ord::get_db_block]
set name [$block getName]
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# The model would otherwise carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$corner $::env(BUILD_DIR)/${name}_$corner.lib
puts "Timing view ${name}_$corner.lib written"

# LEF ABSTRACT
# The partition owns every layer up to its top routing layer over its whole
# outline, also where a placed database has no wire yet, so each of those
# layers gets an obstruction before the abstract is written.
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
  set die [$block getDieArea]
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  # The top's drop analysis feeds each supply pin shape of a block at its
  # centre, so sign-off took a partition's whole current into the middle of
  # one M5 strap and read 65% of drop at the merger (run 019). Each strap is
  # written as pieces of PIN_PIECE um, which cover the same metal.
  set piece [expr {round($::env(PIN_PIECE) * [$block getDbUnitsPerMicron])}]
  set pieces 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $piece} {
          set part [odb::dbBPin_create $bterm]
          odb::dbBox_create $part [$box getTechLayer] [$box xMin] $y [$box xMax] [expr {min($y + $piece, [$box yMax])}]
          $part setPlacementStatus FIRM
          incr pieces
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  puts "Supply pins written as $pieces pieces"
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$name.lef
  puts "Abstract $name.lef written"
}
