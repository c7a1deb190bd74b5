source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Run by the routed-database ECO stage in a session of its own, because an
# extraction in the ECO's own session makes the detailed router route the
# whole design again (run 024). Cells are only resized or take another Vt
# here, so every net keeps its extracted parasitics, and the ECO stage applies
# the new masters.
set ::clock_tree_built 1
# The ECO stage names its own routed result for a second pass.
set source 8_route
if {[info exists ::env(ROUTE_SIZING_SOURCE)]} {
  set source $::env(ROUTE_SIZING_SOURCE)
}
open_stage $::env(BUILD_DIR)/$source.odb
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/8_route_extracted.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read. Read before the extraction, it took that mean without
# wires, and the bank's input paths that sign-off found 10.4 ps short read
# as met here (run 027).
read_constraints $::env(SDC_FILE)
puts "Setup WNS on the extraction (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS on the extraction (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"

# SLEW
# On the top's nets across the bank column the placement estimate reads 18 fF
# and 147 ps at the far pin, where the extraction reads 34 fF and 379 ps
# (run 024). Where the level's slew moves resize cells, the driver of every
# pin over the limit less the repair margin takes the strongest size of its
# kind up to x12 that placement may use. Partition pins and cells without a
# stronger size stay as they are.
proc slew_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  return [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report]
}
set kept {}
set drivers [dict create]
set split_nets [dict create]

# A level may take a margin of its own here (ROUTE_ECO_SLEW_MARGIN, %).
set slew_margin $::env(REPAIR_SLEW_MARGIN)
if {[info exists ::env(ROUTE_ECO_SLEW_MARGIN)]} {
  set slew_margin $::env(ROUTE_ECO_SLEW_MARGIN)
}

# Where the level's slew moves take another Vt, the driver of every pin over
# the limit less the margin takes the SLVT cell of its own size, which keeps
# its outline and pins, so that no net is routed again. On the bank an
# AO21x1 at the end of a long single-load net read 336 ps, and 297 ps as
# SLVT (run 027).
if {[string match *vt* $::env(ROUTE_ECO_SLEW_MOVES)]} {
  set_max_transition [expr {[sta::max_slew_check_limit] * (1.0 - $slew_margin / 100.0)}] [current_design]
  set swapped_drivers 0
  foreach {line pin} [slew_violators] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} continue
    set fast_cell [lindex [get_lib_cells -quiet */$fast] 0]
    if {$fast_cell eq ""} continue
    replace_cell [get_full_name $cell] $fast_cell
    incr swapped_drivers
  }
  puts "Slew drivers that take SLVT: $swapped_drivers"
}

if {[string match *sizeup* $::env(ROUTE_ECO_SLEW_MOVES)]} {
  set limit [sta::max_slew_check_limit]
  set_max_transition [expr {$limit * (1.0 - $slew_margin / 100.0)}] [current_design]
  foreach {line pin} [slew_violators] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 410 "Slew violator $pin has no cell in the database."
    }
    foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]
        || ![regexp {^(.+?)x(p?\d+)f?_(ASAP7_75t_\w+)$} $master -> kind drive library]} {
      lappend kept $name
      continue
    }
    set best ""
    set best_drive [string map {p 0.} $drive]
    foreach cell [get_lib_cells */${kind}x*_$library] {
      set cell_name [get_name $cell]
      if {![regexp "^${kind}x(p?\\d+)f?_$library\$" $cell_name -> size]} continue
      set size [string map {p 0.} $size]
      set allowed 1
      foreach pattern $::env(PNR_DONT_USE) {
        if {[string match $pattern $cell_name]} {
          set allowed 0
        }
      }
      if {$allowed && $size > $best_drive && $size <= 12} {
        set best $cell
        set best_drive $size
      }
    }
    if {$best eq ""} {
      lappend kept $name
    } else {
      replace_cell $name $best
    }
  }
  puts "Extracted slew over [expr {100 - $slew_margin}]% of the limit at [dict size $drivers] drivers, [llength $kept] kept ($kept)"

  # A net whose far pins stay over the limit at the stronger size is
  # resistive: on the merger's buffer nets of 62 to 75 loads, x10 to x24
  # drivers move the worst pin from 393 to 383 ps against 320 ps (run 026).
  # Where the level's slew moves split nets, such a net is named for the
  # stage, which puts its loads behind new buffers near them.
  if {[string match *split* $::env(ROUTE_ECO_SLEW_MOVES)]} {
    set_max_transition [expr {$limit * $::env(ROUTE_ECO_SPLIT_SLEW)}] [current_design]
    foreach {line pin} [slew_violators] {
      set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        dict set split_nets [$net getName] 1
      }
    }
    puts "Nets over [expr {round(100 * $::env(ROUTE_ECO_SPLIT_SLEW))}]% of the slew limit at the stronger size: [dict size $split_nets] ([dict keys $split_nets])"
  }
}
set channel [open $::env(BUILD_DIR)/8_route_split.txt w]
foreach name [dict keys $split_nets] {
  puts $channel $name
}
close $channel

# PORT REGISTER SKEW
# The merger's ungated leaves that also feed clock gates arrive 45 ps before
# the mean of its port registers (run 025, limit 44.45 ps), because the
# gates' own delay is balanced there. Where the level sets a target, each
# leaf buffer that clocks a port register earlier than the mean by more than
# the target takes the strongest smaller size of its kind that brings those
# registers within it, with the slew at its pins under the clock limit.

# Port registers in the mission mode: the ends of timed paths from the data
# inputs and the starts of timed paths to the data outputs, clock gates
# aside, with scan enable and test mode held low as in the func mode. This
# gives sign-off's 1,101 registers, where a walk through the netlist gave
# 1,346 and a mean 7 ps apart (run 026).
proc port_register_clock_pins {} {
  set test_ports [get_ports -quiet {scan_en test_mode scan_in* scan_out*}]
  set inputs [delete_from_list [all_inputs -no_clocks] $test_ports]
  set outputs [delete_from_list [all_outputs] $test_ports]
  set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
  if {$scan_free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  set port_cells [dict create]
  # Each search's paths are read before the next search, which frees them
  # (signal 11 in Path::vertex otherwise, run 026).
  foreach side {endpoint startpoint} {
    if {$side eq "endpoint"} {
      set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -scene slow]
    } else {
      set paths [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1000000 -scene slow]
    }
    foreach path $paths {
      set cell [get_cells -quiet -of_objects [get_property $path $side]]
      set clock [get_property $path ${side}_clock]
      if {$cell eq "" || $clock eq "" || [get_name $clock] ne "clk"} continue
      set master [get_property $cell ref_name]
      # Only the core clock's registers count, and clock gates, SRAMs and
      # partitions are no port registers. With the APB registers in, the
      # top's furthest stood 354 ps from the mean (run 028).
      if {![string match ICG* $master] && [string match *_ASAP7_75t_* $master]} {
        dict set port_cells [get_full_name $cell] 1
      }
    }
  }
  if {$scan_free} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set clock_pins {}
  foreach name [dict keys $port_cells] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

if {$::env(ROUTE_ECO_PORT_SKEW_TARGET) > 0} {
  set target $::env(ROUTE_ECO_PORT_SKEW_TARGET)
  set clock_slew_limit $::env(ROUTE_ECO_CLOCK_SLEW_LIMIT)
  set clock_pins [port_register_clock_pins]
  proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set early [dict create]
  foreach pin $clock_pins {
    if {[late_arrival $pin] < $mean - $target} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict lappend early [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  puts "Port registers: [llength $clock_pins], mean clock arrival (slow) [format %.1f $mean] ps, [dict size $early] leaf buffers clock some earlier than [format %.1f [expr {$mean - $target}]] ps"
  dict for {name pins} $early {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)f?_(ASAP7_75t_\w+)$} $master -> drive library]} {
      puts "Leaf $name ($master) is not a buffer and stays"
      continue
    }
    set candidates {}
    foreach cell [get_lib_cells */BUFx*_$library] {
      set cell_name [get_name $cell]
      if {![regexp "^BUFx(\\d+)f?_$library\$" $cell_name -> size] || $size >= $drive} continue
      set allowed 1
      foreach pattern $::env(PNR_DONT_USE) {
        if {[string match $pattern $cell_name]} {
          set allowed 0
        }
      }
      if {$allowed} {
        lappend candidates [list $size $cell]
      }
    }
    set chosen ""
    foreach candidate [lsort -decreasing -real -index 0 $candidates] {
      replace_cell $name [lindex $candidate 1]
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, $mean - [late_arrival $pin])}]
      }
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$worst <= $target && $slew <= $clock_slew_limit} {
        set chosen [lindex $candidate 1]
        puts "Leaf $name: [get_name $chosen], earliest port register [format %.1f $worst] ps before the mean, slew [format %.1f $slew] ps"
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      puts "Leaf $name: no smaller size brings its port registers within [format %.1f $target] ps, kept"
    }
  }
}

# PORT REGISTER GATES
# Where a port register is clocked further from the mean than 90% of the
# specification's 5% of the period, every clock gate that clocks port
# registers after the mean takes the SLVT cell of its own size, which keeps
# its outline and pins, so that no net is routed again. In the bank, 1,152
# of the 1,211 port registers sit behind gates (the input buffer entries and
# the release registers), and the write pointer's bit 3, on a free leaf of
# twelve flops, stood 45.6 ps before their mean against 44.45 ps (run 027). Arrivals are taken midway between
# early and late, as sign-off takes them.
if {![info exists ::env(ROUTE_ECO_PORT_GATE_VT)] || $::env(ROUTE_ECO_PORT_GATE_VT)} {
  proc middle_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  proc port_spread {clock_pins} {
    set sum 0.0
    foreach pin $clock_pins {
      set sum [expr {$sum + [middle_arrival $pin]}]
    }
    set mean [expr {$sum / [llength $clock_pins]}]
    set worst 0.0
    foreach pin $clock_pins {
      set worst [expr {max($worst, abs([middle_arrival $pin] - $mean))}]
    }
    return [list $mean $worst]
  }
  set clock_pins [port_register_clock_pins]
  set bound [expr {0.9 * 0.05 * [get_property [get_clocks clk] period]}]
  lassign [port_spread $clock_pins] mean worst
  puts "Port registers: [llength $clock_pins], furthest from the mean (slow) [format %.1f $worst] ps, bound [format %.1f $bound] ps"
  if {$worst > $bound} {
    set gates [dict create]
    foreach pin $clock_pins {
      if {[middle_arrival $pin] <= $mean} continue
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] && [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} {
        dict set gates [get_full_name $cell] $fast
      }
    }
    dict for {name fast} $gates {
      replace_cell $name [lindex [get_lib_cells */$fast] 0]
    }
    lassign [port_spread $clock_pins] mean worst
    puts "Port register gates that take SLVT: [dict size $gates], furthest from the mean (slow) [format %.1f $worst] ps"
  }
}

# SETUP
# The SDC is read again, so that the port budgets count from the mean
# arrival of the clock as it stands now.
read_constraints $::env(SDC_FILE)

# The resizer stops in the global router's callback (signal 11) unless the
# incremental router is open in this session. It is never closed, and
# nothing is routed or saved here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# Hold delay cells keep their masters. Vt swaps turned two HB4xp67 cells of
# the bank into BUFx4 cells of other pin shapes, whose nets were then routed
# again (run 028).
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ HB*" *]
if {$::env(ROUTE_ECO_SIZING_MOVES) ne ""} {
  repair_timing -setup -sequence $::env(ROUTE_ECO_SIZING_MOVES) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns 100 -skip_last_gasp
}

# CAPTURING REGISTERS
# Where setup still fails once the drivers have taken their swaps, the
# register at each failing endpoint takes the SLVT cell of its own size,
# whose setup time is about 4 ps shorter at SS (SDFHx1). The ECO revision's
# patched decision reached u_queues.pending_last 2.6 ps late after the swaps
# (run 028).
if {[string match *vt_swap* $::env(ROUTE_ECO_SIZING_MOVES)] && [sta::worst_slack -max -scene slow] < 0} {
  set registers {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF)} $master] && [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} {
      replace_cell [get_full_name $cell] [lindex [get_lib_cells */$fast] 0]
      lappend registers [get_full_name $cell]
    }
  }
  puts "Failing endpoints' registers that take SLVT: [llength $registers]"
}
# STRONGER SIZES
# Where setup still fails after both swaps, cells of the failing paths may
# take a stronger size, before the ECO stage's route only, since a new
# outline sends the cell's nets to the router. On the bank's route from make
# the Vt swaps left -0.3 ps, behind an OA211x2 that had no stronger size and
# drove 20 fF around a hold SRAM (230 ps).
if {$source eq "8_route" && ![string match *sizeup* $::env(ROUTE_ECO_SIZING_MOVES)]
    && $::env(ROUTE_ECO_SIZING_MOVES) ne "" && [sta::worst_slack -max -scene slow] < 0} {
  repair_timing -setup -sequence sizeup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns 100 -skip_last_gasp
  puts "Setup WNS after stronger sizes on the extraction (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
}
puts "Setup WNS after sizing on the extraction (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS after sizing on the extraction (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts "Hold WNS after sizing on the extraction (fast): [format %.1f [sta::worst_slack -min -scene fast]] ps"

# HOLD ON THE EXTRACTION
# Before the stage's route, every endpoint under 5 ps of hold slack at FF on
# the extraction, with at least 100 ps of setup slack at SS, is named for a
# hold cell in front of its pin, which the ECO stage inserts. The placement
# estimate read +10.2 ps on the merger's route from make, where its
# extraction read -0.9 ps and its final stage -1.9 ps on two scan inputs.
set hold_pins {}
if {$source eq "8_route"} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 10000 -endpoint_path_count 1 -slack_max 5] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  # A search frees the paths of the one before, so the setup slack is read
  # only once the endpoints are named.
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set setup [find_timing_paths -path_delay max -to $pin -scene slow]
    if {$setup eq "" || [get_property $setup slack] >= 100} {
      lappend hold_pins $name
    }
  }
  puts "Endpoints under 5 ps of hold slack on the extraction (fast) that take a hold cell: [llength $hold_pins] of [llength $ends]"
  set channel [open $::env(BUILD_DIR)/8_route_hold.txt w]
  foreach name $hold_pins {
    puts $channel $name
  }
  close $channel
}

# NEW MASTERS
set channel [open $::env(BUILD_DIR)/8_route_sizing.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master} {
    puts $channel [list $name $master]
    incr count
  }
}
close $channel
puts "Cells sized on the extraction: $count"
