source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_TRANSFORM)] && $::env(CHECK_TRANSFORM) ne ""} {
  puts "Applying $::env(CHECK_TRANSFORM)"
  source $::env(CHECK_TRANSFORM)
}

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(UTILIZATION_TARGET)
set band $::env(UTILIZATION_BAND)
verdict utilization [expr {abs($utilization - $target) <= $band}] \
  "[format %.1f $utilization] % against $target +/- $band %"

# MACRO KEEP-OUTS
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set macros [macro_instances]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keep-out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $::env(MACRO_HALO) um of a macro [lrange $intruders 0 4]"

# MACRO ORIENTATION
# All signal pins of these SRAMs are on one vertical edge (west in R0), so
# that edge must face logic, never the core boundary or a mirrored twin.
set facing_edge {}
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  set box [$macro getBBox]
  if {$orientation ni {R0 MY MX R180}} {
    lappend facing_edge "$name is turned ($orientation)"
    continue
  }
  if {$orientation in {R0 MX}} {
    set room [expr {[$box xMin] - [$core xMin]}]
  } else {
    set room [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$orientation in {R0 MX} && [$other_box xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
    }
    if {$orientation in {MY R180} && [$other_box xMin] >= [$box xMax]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$room < 2 * $halo} {
    lappend facing_edge "$name ($orientation) has [um $room] um before its pin edge"
  }
}
verdict macro-orientation [expr {[llength $facing_edge] == 0}] \
  "[llength $macros] macros, [llength $facing_edge] with blocked pins $facing_edge"

# PIN SIDES
set die [$block getDieArea]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $::env(PIN_SIDES) {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend misplaced "$name has no side"
    }
    continue
  }
  incr checked
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set on_edge [dict get [dict create \
      west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] \
      north [expr {[$box yMax] == [$die yMax]}]] $side]
    if {!$on_edge} {
      lappend misplaced "$name off the $side edge"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin"
  }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] \
  "$checked ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ROUTING LAYERS
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set top_level [$top_layer getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict routing-layers [expr {[llength $high] == 0 && [$block getMaxRoutingLayer] <= $top_level && $supply_layers eq $::env(MAX_ROUTING_LAYER)}] \
  "signal layers up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], supply pins on $supply_layers, [llength $high] shapes above $::env(MAX_ROUTING_LAYER) [lrange $high 0 4]"

# SCAN FLOPS
# Every flop is a scan flop, except the reset synchronizer's stages, which
# have an asynchronous set and no scan twin. Each SE reaches scan_en, through
# buffers and the HB delay cells of hold repair.
set plain {}
set scan_flops 0
set loose_enable {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      lappend loose_enable [$inst getName]
    }
  }
}
verdict scan-flops [expr {$scan_flops > 0 && [llength $plain] == 0 && [llength $loose_enable] == 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 4], [llength $loose_enable] with SE off scan_en"

# SPARE CELLS
if {[info exists ::env(SPARE_GATES)]} {
  set expected 0
  foreach {kind count} $::env(SPARE_GATES) {
    incr expected $count
  }
  set gates 0
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_gate_* [$inst getName]]} {
      if {[$inst isDoNotTouch]} {
        incr gates
      }
    } elseif {[string match spare_flop_* [$inst getName]]} {
      incr flops
    }
  }
  lassign [[odb::dbStringProperty_find $block spare_region] getValue] left bottom right top
  set region_area 0.0
  set region_cells 0.0
  set region_box [list [expr {round($left * $units)}] [expr {round($bottom * $units)}] [expr {round($right * $units)}] [expr {round($top * $units)}]]
  set free_area 0.0
  set free_cells 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
    set overlap_x [expr {min([$box xMax], [lindex $region_box 2]) - max([$box xMin], [lindex $region_box 0])}]
    set overlap_y [expr {min([$box yMax], [lindex $region_box 3]) - max([$box yMin], [lindex $region_box 1])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set region_area [expr {$region_area + double($overlap_x) * $overlap_y}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set free_cells [expr {$free_cells + $area}]
    lassign [$inst getLocation] x y
    if {$x >= [lindex $region_box 0] && $x < [lindex $region_box 2] && $y >= [lindex $region_box 1] && $y < [lindex $region_box 3]} {
      set region_cells [expr {$region_cells + $area}]
    }
  }
  set average [expr {100.0 * $free_cells / $free_area}]
  set local [expr {$region_area > 0 ? 100.0 * $region_cells / $region_area : 100.0}]
  verdict spare-cells [expr {$gates == $expected && $flops == $::env(SPARE_FLOPS) && $local < $average}] \
    "$gates of $expected dont_touch gates, $flops of $::env(SPARE_FLOPS) flops, region density [format %.1f $local] % against [format %.1f $average] % average"
}

# SCAN CHAINS
source $::env(PROJECT_ROOT)/flow/scripts/scan_check.tcl
catch {check_scan_chains}
verdict scan-chains $scan::passed $scan::summary

if {$failures > 0} {
  utl::error FLW 151 "$failures floorplan checks failed"
}
puts "All floorplan checks passed"
