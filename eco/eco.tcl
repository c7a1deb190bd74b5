source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set ::clock_tree_built 1
open_stage $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
source $::env(ECO_PLAN)
puts "ECO base: $::env(ECO_BASE)"

# ROUTING STATE
# The global router takes the routed database as its start, so that only
# the nets touched below are routed again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
remove_fillers
global_route -start_incremental -allow_congestion

# DECISION STAGE PINS
# The stage is a module of its own in the base netlist, so its cells keep
# their names under its instance, and every port is a pin of one of them.
proc stage_inst {name} {
  set block [ord::get_db_block]
  foreach prefix {u_pipeline.u_decide/ u_pipeline/u_decide/ u_pipeline.u_decide.} {
    set inst [$block findInst $prefix$name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 301 "decision stage cell $name is not in the base database"
}

proc flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 302 "flop $name is not in the base database"
  }
  return $inst
}

set flop_outputs [dict create \
  record_unchecked_n [[flop {u_pipeline.stage2_record\[2\]$_DFF_P_}] findITerm QN] \
  statistics_n [[flop {u_pipeline.stage2_statistics$_DFF_P_}] findITerm QN]]
set status_input [[flop {u_release.rel_data\[2\]$_DFF_P_}] findITerm D]

set port_nets [dict create]
set replaced [dict create]
dict for {port reference} $patch_ports {
  lassign $reference kind cell pin
  switch $kind {
    driver - load {
      dict set port_nets $port [[[stage_inst $cell] findITerm $pin] getNet]
    }
    flop {
      dict set port_nets $port [[dict get $flop_outputs $port] getNet]
    }
    replace {
      dict set replaced $port [[[stage_inst $cell] findITerm $pin] getNet]
    }
    status {
      dict set replaced $port [$status_input getNet]
    }
  }
}
dict for {port net} $port_nets {
  if {$net eq "NULL"} {
    utl::error FLW 303 "patch input $port has no net in the base database"
  }
}

# PATCH CELL PLACES
# Each patch gate belongs at the mean of the pins on its nets. A gate that
# meets only other patch gates takes the mean of their places, found in a
# few rounds. In run 021 the gates took the nearest spare to the stage as a
# whole, some across the hazard channel, and the loop lost 330 ps.
proc net_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set net_centres [dict create]
foreach nets [list $port_nets $replaced] {
  dict for {port net} $nets {
    set centre [net_centre $net]
    if {$centre ne {}} {
      dict set net_centres $port $centre
    }
  }
}

set stage_box [$block getCoreArea]
set places [dict create]
set cell_nets [dict create]
foreach {master name pins} $patch_cells {
  dict set places $name [list [expr {([$stage_box xMin] + [$stage_box xMax]) / 2.0}] [expr {([$stage_box yMin] + [$stage_box yMax]) / 2.0}]]
  dict set cell_nets $name [dict values $pins]
}
for {set round 0} {$round < 30} {incr round} {
  foreach {master name pins} $patch_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach net_name [dict get $cell_nets $name] {
      if {[dict exists $net_centres $net_name]} {
        set points [list [dict get $net_centres $net_name]]
      } else {
        set points {}
        dict for {other nets} $cell_nets {
          if {$other ne $name && $net_name in $nets} {
            lappend points [dict get $places $other]
          }
        }
      }
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# SPARE GATES
# A patch gate takes the nearest free spare of its kind within 4 um of its
# place, and a new cell at its place otherwise. Spares keep their names and
# places; they lose their tie inputs and their dont_touch.
set spare_reach [expr {4.0 * $units}]

proc free_spare {master x y reach} {
  set best NULL
  set best_distance $reach
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_gate_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# PATCH CELLS
set patch_nets [dict create]
proc patch_net {name} {
  global patch_nets port_nets
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  if {![dict exists $patch_nets $name]} {
    set plain [string map {[ _ ] {} . _ \\ {}} $name]
    set net [odb::dbNet_create [ord::get_db_block] eco_statistics_$plain]
    dict set patch_nets $name $net
  }
  return [dict get $patch_nets $name]
}

set spares_used {}
set cells_added {}
set spare_ties [dict create]
foreach {master name pins} $patch_cells {
  lassign [dict get $places $name] place_x place_y
  set inst [free_spare $master $place_x $place_y $spare_reach]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        if {[$iterm getNet] ne "NULL"} {
          dict set spare_ties [$inst getName] [$iterm getNet]
        }
        $iterm disconnect
      }
    }
    lappend spares_used [$inst getName]
  } else {
    set plain [string map {\\ {} . _} $name]
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_statistics_cell$plain]
    $inst setLocation [expr {round($place_x)}] [expr {round($place_y)}]
    $inst setPlacementStatus PLACED
    lappend cells_added [$inst getName]
  }
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
}
puts "Patch cells: [llength $spares_used] spares used, [llength $cells_added] cells added"

# LOADS TO THE PATCHED NETS
# Every load of a frozen output outside the stage, except the patch itself,
# moves to the patched net of the same name. Loads inside the stage keep the
# frozen value. The flop of status bit 2 takes its own net.
set patch_cell_names [concat $spares_used $cells_added]
set touched {}
dict for {port base_net} $replaced {
  set new_net [patch_net $port]
  if {$port eq "status_unchecked"} {
    $status_input disconnect
    $status_input connect $new_net
    lappend touched $base_net
    continue
  }
  if {[llength [$base_net getBTerms]] > 0} {
    utl::error FLW 305 "frozen output $port reaches a port"
  }
  foreach iterm [$base_net getITerms] {
    set load_name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $load_name ni $patch_cell_names && ![regexp {^u_pipeline[./]u_decide[./]} $load_name]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  lappend touched $base_net
}

# UNUSED PATCH CELLS
# Two frozen outputs that share one net take the patch of the first, so the
# patch of the second drives nothing. Such a spare goes back to its tie, and
# such a new cell is not kept.
set unused {}
set changed 1
while {$changed} {
  set changed 0
  foreach name [concat $spares_used $cells_added] {
    if {$name in $unused} {
      continue
    }
    set inst [$block findInst $name]
    set output [$inst getFirstOutput]
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      continue
    }
    lappend unused $name
    set changed 1
    if {$net ne "NULL"} {
      $output disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm disconnect
        if {$name in $spares_used} {
          $iterm connect [dict get $spare_ties $name]
        }
      }
    }
    if {$name in $cells_added} {
      odb::dbInst_destroy $inst
    } else {
      $inst setDoNotTouch 1
    }
  }
}
set spares_used [lmap name $spares_used {expr {$name in $unused ? [continue] : $name}}]
set cells_added [lmap name $cells_added {expr {$name in $unused ? [continue] : $name}}]
set patch_cell_names [concat $spares_used $cells_added]
puts "Patch cells: [llength $unused] unused ([join $unused {, }])"

# DEAD CELLS
# Cells whose outputs no longer reach a load are removed, back along their
# inputs.
set removed {}
set candidates {}
foreach net $touched {
  if {[llength [$net getITerms]] > 0} {
    lappend candidates $net
  }
}
while {[llength $candidates] > 0} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    continue
  }
  if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set candidates [concat $candidates $inputs]
}
puts "Dead cells removed: [llength $removed] ([join $removed {, }])"

# PLACEMENT
# Only the new cells are legalized. Every other cell is locked in place.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $cells_added && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
connect_supplies

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {[string match eco_statistics_* $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $patch_cell_names} {
        set changed 1
        break
      }
    }
  }
  if {$changed || [lsearch -exact $touched $net] >= 0 || [string match spare_tie_net_* $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
# In every routed-database ECO on run 027's bank, the router stopped on the
# scan enable pin of one untouched flop (DRT-1231, no access point), and the
# route passed once that flop's nets lost their wires too.
set freed_cell [$block findInst {u_queues.draining_stored\[7\]$_SDFFE_PN0P_}]
if {$freed_cell ne "NULL"} {
  foreach iterm [$freed_cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted [$net getName]] < 0} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted [$net getName]
    }
  }
  puts "Nets of [$freed_cell getName] routed again too"
}
puts "Nets routed again: [llength $rerouted]"
global_route -end_incremental -allow_congestion
detailed_route \
  -output_drc $reports/eco_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/eco_route_drc.rpt]]]]
puts "Routing violations: $violations"

# SETUP ON THE ECO'S EXTRACTION
# The patch cells come at their synthesized sizes, and the patched decision
# reached credit_available 38.8 ps late at sign-off (run 027). As in the
# routed-database stage, the routed patch is extracted in a session of its
# own, and setup takes Vt swaps alone, which keep every cell's outline and
# wires. The clock tree is frozen, so its cells take no swap.
set swapped {}
if {$violations == 0} {
  write_db $::env(BUILD_DIR)/8_eco_routed.odb
  set ::env(ROUTE_SIZING_SOURCE) 8_eco_routed
  set ::env(ROUTE_ECO_SLEW_MOVES) ""
  set ::env(ROUTE_ECO_PORT_SKEW_TARGET) 0
  set ::env(ROUTE_ECO_PORT_GATE_VT) 0
  set ::env(ROUTE_ECO_SIZING_MOVES) vt_swap
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/route_sizing.tcl >@ stdout 2>@ stderr
  file delete $::env(BUILD_DIR)/8_eco_routed.odb
  set channel [open $::env(BUILD_DIR)/8_route_sizing.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set before [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|SL|R)$} $before {} kind] == 0 || [regsub {_ASAP7_75t_(L|SL|R)$} $master {} new_kind] == 0
        || $kind ne $new_kind} {
      utl::error FLW 308 "$name took $master in place of $before, which is no Vt swap"
    }
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    lappend swapped $name
  }
  close $channel
  puts "Vt swaps on the ECO's extraction: [llength $swapped]"
}

# FILL
filler_placement $::env(FILL_CELLS)
connect_supplies
if {[catch {tee -quiet -variable messages {check_placement -verbose}}]} {
  puts $messages
  utl::error FLW 306 "placement after the ECO is not legal"
}

# RECORD
set channel [open $reports/eco_cells.txt w]
puts $channel "spares_used [llength $spares_used] [join $spares_used]"
puts $channel "cells_added [llength $cells_added] [join $cells_added]"
puts $channel "cells_removed [llength $removed] [join $removed]"
puts $channel "nets_rerouted [llength $rerouted]"
puts $channel "cells_vt_swapped [llength $swapped] [join $swapped]"
close $channel

save_stage 8_route
if {$violations > 0} {
  utl::error FLW 307 "$violations routing violations are left after the ECO"
}
