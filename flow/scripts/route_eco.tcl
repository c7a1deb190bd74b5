source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/8_route.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ROUTING STATE
# The resizer stops in the incremental global router on a routed database
# (GRT-0703 on the moved cells' nets), so the edits run before the router
# starts. A full global route gave every net new guides, and the detailed
# router then began to route the whole top again (run 024).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
remove_fillers

# BASE TIMING
# The routed design's own figures are those of the final stage. Here the
# whole ECO reads the placement estimate. The global router's view of a
# routed database misses pins, and with an extraction in this session the
# detailed router began to route the whole top again (147,675 violations at
# a fifth of its first iteration, run 024).
estimate_parasitics -placement
set setup_before [sta::worst_slack -max -scene slow]
set hold_before [sta::worst_slack -min -scene fast]
puts "Setup WNS before the ECO (slow, placement estimate): [format %.1f $setup_before] ps"
puts "Hold WNS before the ECO (fast, placement estimate): [format %.1f $hold_before] ps"

# SNAPSHOT
# A cell that takes another Vt keeps its outline, pins and routing
# obstructions, so its nets keep their wires. Cells are compared by that
# footprint, and a swap of master alone is listed apart.
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend shapes OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set footprints($name) $shapes
  }
  return $footprints($name)
}
proc cell_state {inst} {
  return [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# NETLIST HELPERS
proc sequential {inst} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}
proc buffer_master {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# RESET DISTRIBUTION
# Global placement put the logic that joins the reset synchronizer's output
# with its test bypass beside the registers' copy, 500 um up the west strip,
# so the synchronized reset ran up the strip and back down to the copies at
# mid-height (-72.1 ps, run 023). That logic moves to the copy nearest the
# synchronizer, where every copy is reached without a detour, and the wire
# buffers that served only this cone go, so that repair buffers it again.
set cone_logic {}
if {[info exists ::env(ROUTE_ECO_RESET_ANCHOR)]} {
  set copies {}
  foreach inst [$block getInsts] {
    if {[string match $::env(ROUTE_ECO_RESET_COPIES) [$inst getName]] && [sequential $inst]} {
      lappend copies $inst
    }
  }
  set anchor [$block findInst $::env(ROUTE_ECO_RESET_ANCHOR)]
  if {$anchor eq "NULL" || [llength $copies] == 0} {
    utl::error FLW 401 "reset synchronizer $::env(ROUTE_ECO_RESET_ANCHOR) or its copies ($::env(ROUTE_ECO_RESET_COPIES)) not found"
  }

  set cone_buffers {}
  set visited [dict create]
  set pending {}
  foreach copy $copies {
    lappend pending [[$copy findITerm D] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $visited [$driver getName]]} {
      continue
    }
    dict set visited [$driver getName] 1
    if {[sequential $driver] || [string match port_buffer_* [$driver getName]]} {
      continue
    }
    if {[buffer_master $driver]} {
      lappend cone_buffers $driver
    } else {
      lappend cone_logic $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }

  # A buffer goes only where each of its loads is a copy, a logic cell of the
  # cone or another buffer that goes. Hold buffers stay, since their delay was
  # chosen for the fast corner.
  set removable [dict create]
  foreach buffer $cone_buffers {
    if {![string match hold* [$buffer getName]]} {
      dict set removable [$buffer getName] $buffer
    }
  }
  set kept [dict create]
  foreach inst [concat $copies $cone_logic] {
    dict set kept [$inst getName] 1
  }
  set settled 0
  while {!$settled} {
    set settled 1
    dict for {name buffer} $removable {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![dict exists $kept $load] && ![dict exists $removable $load]} {
          dict unset removable $name
          set settled 0
          break
        }
      }
    }
  }
  set removable [dict keys $removable]

  set nearest ""
  set best 0
  lassign [$anchor getLocation] anchor_x anchor_y
  foreach copy $copies {
    lassign [$copy getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $copy
      set best $distance
    }
  }
  lassign [$nearest getLocation] target_x target_y
  puts "Reset cone: [llength $cone_logic] logic cells ([join [lmap inst $cone_logic {$inst getName}] {, }]) move to [$nearest getName] at ([format %.1f [expr {$target_x / double($units)}]], [format %.1f [expr {$target_y / double($units)}]])"
  foreach inst $cone_logic {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
  }
  puts "Reset cone: [llength $removable] wire buffers removed ([join $removable {, }])"
  if {[llength $removable] > 0} {
    remove_buffers {*}$removable
  }
}

# REPAIR
# The moved cells are legalized first, so that repair reads their places.
# Hold is only reported: the moves shorten no hold path, and hold repair on
# the estimate would act on every clock net.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $cone_logic $inst] < 0 && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
estimate_parasitics -placement
puts "Setup WNS after the moves (slow, placement estimate): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Hold WNS after the moves (fast, placement estimate): [format %.1f [sta::worst_slack -min -scene fast]] ps"

# EXTRACTED SIZING
# The placement estimate misses the slew and the delay of the routed nets
# across the bank column, so a session of its own resizes cells on the route's
# extraction first (run 025). Cells that this stage has removed are skipped.
if {$::env(ROUTE_ECO_EXTRACTED_SIZING)} {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/route_sizing.tcl >@ stdout 2>@ stderr
  set sized 0
  set channel [open $::env(BUILD_DIR)/8_route_sizing.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq "" || [$block findInst [lindex $line 0]] eq "NULL"} continue
    replace_cell [lindex $line 0] [lindex [get_lib_cells */[lindex $line 1]] 0]
    incr sized
  }
  close $channel
  puts "Cells sized on the extraction: $sized"
  # The buffer insertion below needs the parasitics of the resized cells'
  # nets estimated again first (EST-0104 otherwise, run 026).
  estimate_parasitics -placement

  # Each net that the extraction still reads over the slew limit at its
  # driver's stronger size has its loads cut in two along the longer side of
  # their box, and each half goes behind a new buffer at its centre, which
  # placement then legalizes.
  set channel [open $::env(BUILD_DIR)/8_route_split.txt]
  set split_names [split [string trim [read $channel]] \n]
  close $channel
  set split 0
  foreach name $split_names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    # A net of one load gets one buffer halfway from its driver instead.
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend load [list [expr {($x + [lindex $load 0]) / 2}] [expr {($y + [lindex $load 1]) / 2}]]
        }
      }
      set groups [list [list [list {*}[lindex $load 3] [lindex $load 2]]]]
    }
    set part 0
    foreach group $groups {
      if {[llength $group] == 0} continue
      incr part
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
        set pin [get_pins [string map {\\ {}} [lindex $load 2]]]
        if {[llength $pin] != 1} {
          utl::error FLW 411 "Load [lindex $load 2] of $name has no single timing pin."
        }
        lappend pins $pin
      }
      set x [expr {double($sum_x) / [llength $group] / $units}]
      set y [expr {double($sum_y) / [llength $group] / $units}]
      # Without names of its own the insertion stops (signal 11 in
      # makeNewInstName, run 026).
      insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(ROUTE_ECO_SPLIT_BUFFER)] 0] \
        -net [get_nets [string map {\\ {}} $name]] -load_pins $pins -location [list $x $y] \
        -buffer_name route_eco_split_${split}_$part -net_name route_eco_split_${split}_$part
    }
    puts "Net $name: [llength $loads] loads behind $part new $::env(ROUTE_ECO_SPLIT_BUFFER)"
    incr split
  }

  # Each endpoint named for hold on the extraction takes the smallest hold
  # cell in front of its pin.
  set channel [open $::env(BUILD_DIR)/8_route_hold.txt]
  set hold_names [split [string trim [read $channel]] \n]
  close $channel
  set hold_cells 0
  foreach name $hold_names {
    if {$name eq ""} continue
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $::env(HOLD_DELAY_CELLS) 0]] 0] \
      -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name route_eco_hold_$hold_cells -net_name route_eco_hold_$hold_cells
    incr hold_cells
  }
  estimate_parasitics -placement
  puts "Nets split on the extraction: $split"
  puts "Hold cells on the extraction: $hold_cells"
  puts "Setup WNS after sizing (slow, placement estimate): [format %.1f [sta::worst_slack -max -scene slow]] ps"
}
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -max_utilization $::env(PLACE_MAX_UTILIZATION)
puts "Setup WNS after repair (slow, placement estimate): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Hold WNS after repair (fast, placement estimate): [format %.1f [sta::worst_slack -min -scene fast]] ps"

# HOLD
# The merger's final views move the hold of its configuration read data into
# the top's register block to -10.4 ps at FF (run 025), so a level whose
# partitions' views are newer than its tree repairs hold here. The margin is
# the stage's own: at the flow's 10 ps a buffer went to ingress inputs that
# read +9.6 ps, and cost their head records 35 ps of setup (run 025).
if {$::env(ROUTE_ECO_HOLD_REPAIR)} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
  set_dont_use $::env(HOLD_DELAY_CELLS)
  puts "Setup WNS after hold repair (slow, placement estimate): [format %.1f [sta::worst_slack -max -scene slow]] ps"
  puts "Hold WNS after hold repair (fast, placement estimate): [format %.1f [sta::worst_slack -min -scene fast]] ps"
}

# PLACEMENT
# Only new, resized and moved cells are legalized. Every other cell is locked.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
connect_supplies

# CHANGES
set added {}
set changed {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $name
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend swapped $name
  }
}
set removed {}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "Cells added [llength $added], changed [llength $changed], removed [llength $removed], swapped in place [llength $swapped]"

# ROUTING
# Every net whose pins changed, or whose cells moved or took another master,
# loses its wires and is routed again.
set touched [dict create]
foreach name [concat $added $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
# Nets named in the route stage's violations are routed again too, with
# every signal net of a cell named there, where the level's settings ask.
set drc_nets 0
set drc_report $reports/8_route_drc.rpt
if {$::env(ROUTE_ECO_DRC_NETS) && [file exists $drc_report]} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
    set nets {}
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      lappend nets $net
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          lappend nets [$iterm getNet]
        }
      }
    }
    foreach net $nets {
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr drc_nets
      }
    }
  }
}
puts "Nets named by the route's violations: $drc_nets"

# The gated-clock leaves of a level whose tree keeps its double-spacing rule
# to the flop pins gave 41 of the merger route's 43 violations, which
# sign-off holds to the LEF's spacing (run 025). Where the level's settings
# ask, the leaf nets lose the rule here, as the global route stage does with
# CLOCK_NDR = branches, and are routed again with every touched net.
if {$::env(ROUTE_ECO_CLOCK_NDR) eq "branches"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      $net setNonDefaultRule NULL
      dict set touched [$net getName] 1
      incr cleared
    }
  }
  puts "Clock leaf nets that lose the double-spacing rule: $cleared"
}

# The router learns a net has changed only from a change of its pins, so
# each touched net has one pin taken off and put back once it has started.
# A net that repair created is unknown to it and was left without guides or
# wires (21 open nets at sign-off, run 024), so such a net is made again
# under the same name, with its pins moved over. With no touched net the
# route is kept as it is, with its own violations.
proc route_nets {touched} {
  global block nets_before reports
  # The router stopped on the scan enable pin of an untouched flop whose
  # nets kept their wires, finding no access point (DRT-1231): on the bank
  # with resized drivers (run 027), and on the merger's route from make.
  # Each routed once that flop's nets had lost their wires too. So a stop of
  # that kind names the flop in this list and ends the stage (FLW-414), make
  # runs the stage again from its start, and the nets of every flop named
  # here are routed again with the touched ones.
  set free_list $::env(BUILD_DIR)/8_route_eco_free.txt
  if {[file exists $free_list]} {
    set channel [open $free_list]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set before [dict size $touched]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 415 "Cell $name of $free_list not found."
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
    puts "Cells named by earlier stops on pin access: [llength $names], their nets added: [expr {[dict size $touched] - $before}]"
  }
  global_route -start_incremental -allow_congestion
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[dict exists $nets_before $name]} {
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
      }
      continue
    }
    set fresh [odb::dbNet_create $block ${name}_route_eco]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  puts "Nets routed again: [dict size $touched]"
  global_route -end_incremental -allow_congestion
  # The detailed router routes every net that has guides, and the database
  # keeps every net's guides from the route stage, so it assigns tracks to
  # every net again. With the guides of untouched nets cleared, it read
  # 14,012 violations after its first iteration of 29 minutes on the merger
  # (11,429 M1 spacings) and none went in the second, since it may not route
  # those nets (run 026), so the whole level is routed again.
  # Kept for reading a route that stops.
  write_db $::env(BUILD_DIR)/8_route_eco_unrouted.odb
  set route [list detailed_route -output_drc $reports/8_route_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
  if {[catch {tee -file $reports/8_route_eco_drt.log $route} message]} {
    set channel [open $reports/8_route_eco_drt.log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins] == 0} {
      error $message
    }
    set channel [open $free_list a]
    foreach {line pin} $pins {
      puts $channel [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $channel
    utl::error FLW 414 "The route stopped on [expr {[llength $pins] / 2}] pins without access point, now named in $free_list."
  }
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/8_route_eco_drc.rpt]]]]
  puts "Routing violations: $violations"

  # The detailed router routes only nets with guides and reports no net that
  # it left without wires, so every touched net is checked here.
  set unrouted {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 404 "[llength $unrouted] touched nets have no wires after the ECO route: [lrange $unrouted 0 9]"
  }

  return $violations
}

if {[dict size $touched] == 0} {
  set violations 0
  if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]]
    file copy -force $drc_report $reports/8_route_eco_drc.rpt
  }
  puts "Nets routed again: 0"
  puts "Routing violations: $violations (the route's own)"
} else {
  set violations [route_nets $touched]
  # SIZING ON THE NEW ROUTE
  # A route of the whole level changes its extraction: the merger read
  # -12.2 ps at its final stage after the route of this stage, against
  # +0.6 ps on the old route's extraction, and one port register 44.5 ps
  # from the mean against 44.45 ps, on another leaf (run 026). Where the
  # level asks, the new route is extracted in a session of its own: first
  # the leaf buffers of early port registers are sized again, and the nets
  # of any that change are routed again; then setup is repaired by Vt swaps
  # alone, which keep every cell's outline and wires.
  if {$::env(ROUTE_ECO_RESIZE_AFTER_ROUTE)} {
    set skew_target $::env(ROUTE_ECO_PORT_SKEW_TARGET)
    set ::env(ROUTE_SIZING_SOURCE) 8_route_eco_routed
    set ::env(ROUTE_ECO_SLEW_MOVES) ""
    foreach pass {skew setup} {
      if {$pass eq "skew" && $skew_target == 0} continue
      set ::env(ROUTE_ECO_SIZING_MOVES) [expr {$pass eq "skew" ? "" : "vt_swap"}]
      set ::env(ROUTE_ECO_PORT_SKEW_TARGET) [expr {$pass eq "skew" ? $skew_target : 0}]
      write_db $::env(BUILD_DIR)/8_route_eco_routed.odb
      exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(PROJECT_ROOT)/flow/scripts/route_sizing.tcl >@ stdout 2>@ stderr
      file delete $::env(BUILD_DIR)/8_route_eco_routed.odb
      set swaps 0
      set resized {}
      set channel [open $::env(BUILD_DIR)/8_route_sizing.txt]
      foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        set inst [$block findInst [lindex $line 0]]
        set before [footprint [$inst getMaster]]
        replace_cell [lindex $line 0] [lindex [get_lib_cells */[lindex $line 1]] 0]
        if {[footprint [$inst getMaster]] eq $before} {
          incr swaps
        } elseif {$pass eq "skew"} {
          lappend resized $inst
        } else {
          utl::error FLW 412 "[lindex $line 0] took [lindex $line 1], whose outline or pins differ, after the route."
        }
      }
      close $channel
      if {$pass eq "setup"} {
        puts "Vt swaps on the new route's extraction: $swaps"
      } else {
        # A smaller buffer stands inside the outline of the one it replaces.
        puts "Leaf buffers sized again on the new route's extraction: [llength $resized]"
        set again [dict create]
        foreach inst $resized {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set again [$net getName] 1
              dict set touched [$net getName] 1
            }
          }
        }
        if {[dict size $again] > 0} {
          set violations [route_nets $again]
        }
      }
    }
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
connect_supplies
if {[catch {tee -quiet -variable messages {check_placement -verbose}}]} {
  puts $messages
  utl::error FLW 402 "placement after the routed-database ECO is not legal"
}

# RECORD
set channel [open $reports/8_route_eco_cells.txt w]
puts $channel "setup_before_ps [format %.1f $setup_before]"
puts $channel "hold_before_ps [format %.1f $hold_before]"
puts $channel "cells_added [llength $added] [join $added]"
puts $channel "cells_changed [llength $changed] [join $changed]"
puts $channel "cells_removed [llength $removed] [join $removed]"
puts $channel "cells_swapped_in_place [llength $swapped] [join $swapped]"
puts $channel "nets_rerouted [dict size $touched]"
close $channel

save_stage 8_route_eco
if {$violations > 0} {
  utl::error FLW 403 "$violations routing violations are left after the routed-database ECO"
}
