source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

# Run by the routed-database ECO stage in a session of its own, because an
# extraction in the ECO's own session makes the detailed router route the
# whole design again (run 024). Cells are only resized or take another Vt
# here, so every net keeps its extracted parasitics, and the ECO stage applies
# the new masters.
set ::clock_tree_built 1
open_stage $::env(BUILD_DIR)/8_route.odb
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
puts "Setup WNS on the extraction (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS on the extraction (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"

# SLEW
# On the top's nets across the bank column the placement estimate reads 18 fF
# and 147 ps at the far pin, where the extraction reads 34 fF and 379 ps
# (run 024). Where the level's moves resize cells, the driver of every pin
# over the limit less the repair margin takes the strongest size of its kind
# up to x12 that placement may use. Partition pins and cells without a
# stronger size stay as they are.
set kept {}
set drivers [dict create]
if {[string match *sizeup* $::env(ROUTE_ECO_SIZING_MOVES)]} {
  set limit [sta::max_slew_check_limit]
  set_max_transition [expr {$limit * (1.0 - $::env(REPAIR_SLEW_MARGIN) / 100.0)}] [current_design]
  tee -quiet -variable report {report_check_types -max_slew -violators}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report] {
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
  puts "Extracted slew over [expr {100 - $::env(REPAIR_SLEW_MARGIN)}]% of the limit at [dict size $drivers] drivers, [llength $kept] kept ($kept)"
}

# SETUP
# The resizer stops in the global router's callback (signal 11) unless the
# incremental router is open in this session. It is never closed, and
# nothing is routed or saved here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -setup -sequence $::env(ROUTE_ECO_SIZING_MOVES) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns 100 -skip_last_gasp
puts "Setup WNS after sizing on the extraction (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS after sizing on the extraction (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts "Hold WNS after sizing on the extraction (fast): [format %.1f [sta::worst_slack -min -scene fast]] ps"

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
