proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set mode [setting FLAT_MODE func]
set corner $::env(FLAT_CORNER)
set root [setting FLAT_ROOT build]
set stage [setting FLAT_STAGE 9_final]
set clocks [setting FLAT_CLOCKS propagated]
set reports [setting FLAT_REPORTS build/flat_checks]
set top release_unit
set partitions {hazard_bank merger}
if {$corner ni {slow fast} || $mode ni {func shift} || $clocks ni {propagated ideal}} {
  puts "flat: FLAT_CORNER must be slow or fast, FLAT_MODE func or shift, FLAT_CLOCKS propagated or ideal"
  exit 1
}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set liberty_files {}
foreach flavour {L SL R} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend liberty_files [lindex [glob -nocomplain $kit/asap7sc7p5t_${family}_${flavour}VT_${process}_nldm_$date.lib*] 0]
  }
}
# The SRAMs have a typical view only, which serves both corners
lappend liberty_files $kit/fakeregfile_128x64.lib $kit/fakeram_256x128.lib

set missing {}
foreach file $liberty_files {
  if {$file eq "" || ![file readable $file]} {
    lappend missing "a $process Liberty file of the kit"
  }
}
# ASAP7 has one set of extraction rules, so a level may give one SPEF for both corners.
set spef {}
foreach level [concat $partitions $top] {
  if {![file readable $root/$level/$stage.v]} {
    lappend missing $root/$level/$stage.v
  }
  dict set spef $level $root/$level/${stage}_$corner.spef
  if {![file readable [dict get $spef $level]] && [file readable $root/$level/$stage.spef]} {
    dict set spef $level $root/$level/$stage.spef
  }
  if {![file readable [dict get $spef $level]]} {
    lappend missing [dict get $spef $level]
  }
}
set sdc constraints/$top/$mode.sdc
if {![file readable $sdc]} {
  lappend missing $sdc
}
if {[llength $missing]} {
  puts "flat: missing input [join [lsort -unique $missing] {, }]"
  exit 1
}
file mkdir $reports

# MESSAGES
# Every read is captured, and each warning or error it gives is judged once the design is loaded.
set problems {}
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} result]
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend ::problems $line
    }
  }
  if {$failed} {
    lappend ::problems "Error: $args: $result"
  }
}

# LIBRARIES
foreach file $liberty_files {
  captured read_liberty $file
}
# OpenSTA drops the kit's arcs from one output to another in FAx1 and HAxp5 (message 1212), as in every flow session.
set problems [lsearch -all -inline -not -regexp $problems {^Warning 1212: }]

# NETLISTS
foreach level [concat $partitions $top] {
  captured read_verilog $root/$level/$stage.v
}
captured link_design $top

# A cell without Liberty becomes a black box. Taps, fill and decap have no pins and are let through.
set black_boxes {}
foreach line [lsearch -all -inline -regexp $problems {^Warning 198: }] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    lappend black_boxes $module
  }
}
set problems [lsearch -all -inline -not -regexp $problems {^Warning 198: }]
foreach module [lsort -unique $black_boxes] {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $module"]
  set pins [get_pins -quiet -of_objects $instances]
  if {[llength $pins]} {
    lappend problems "Error: [llength $instances] instances of $module have no Liberty cell but [llength $pins] connected pins"
  }
}

# PARASITICS
captured read_spef [dict get $spef $top]
set copies {}
foreach level $partitions {
  set instances [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $instances]} {
    lappend problems "Error: $top has no instance of $level"
  }
  foreach instance $instances {
    lappend copies [get_full_name $instance]
    captured read_spef -path [get_full_name $instance] [dict get $spef $level]
  }
}

# Drivers without parasitics pass only where they drive nothing (unused ports and spare cell outputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare 0
set partial 0
set listed {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially ne "" ? "partial" : "bare"}]
    continue
  }
  if {$section eq "bare" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [sta::find_pin $name]
    if {$driver eq "NULL" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      incr bare
      lappend listed $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    incr partial
    lappend listed $name
  }
}
if {$bare || $partial} {
  lappend problems "Error: $bare loaded drivers without parasitics and $partial with some loads left out: [lrange $listed 0 9]"
}

# CONSTRAINTS
# The flow's switches for repair and for timing views are cleared, so the mode is timed as specified.
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_NO_CLOCK_DRIVER)
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
captured read_sdc $sdc

puts "flat: $top with [join $copies {, }], $stage netlists, parasitics from [join [lsort -unique [dict values $spef]] {, }]"
puts "flat: $mode at $corner with $clocks clocks"
if {[llength $problems]} {
  puts "flat: warnings or errors while loading: [llength $problems]"
  foreach line [lrange $problems 0 19] {
    puts "  $line"
  }
  puts "flat FAIL: the design was not read whole"
  exit 1
}

# clock_tree.tcl reads the design through this file and stops here.
if {[info exists load_only]} {
  return
}

# SLACK
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set failed 0
set report $reports/flat_timing_${mode}_$corner.rpt
file delete -force $report
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    puts "flat_timing $mode $corner $check no path is timed: FAIL"
    incr failed
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr failed
  }
  puts [format "flat_timing %s %s %s %.1f ps, TNS %.1f ps, %d endpoints failing, worst at %s: %s" \
    $mode $corner $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $violators [get_full_name [$end pin]] $verdict]

  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 >> $report
}
puts "flat: worst paths in $report"

if {$failed} {
  exit 1
}
