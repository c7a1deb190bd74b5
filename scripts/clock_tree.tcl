# FLAT DESIGN
# The tree is measured in func, where every clock gate passes its clock. In
# shift OpenSTA passes no rising edge through a gate held open.
set load_only 1
set ::env(FLAT_MODE) func
set ::env(FLAT_CLOCKS) propagated
source [file join [file dirname [info script]] flat_timing.tcl]

# SINKS
# Every flop and SRAM clock pin, once. OpenSTA lists one of the two clock pins of a two-port SRAM among the registers.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set memories [get_cells -quiet -hierarchical -filter "is_memory"]
foreach pin [get_pins -quiet -of_objects $memories -filter "direction == input && is_clock"] {
  dict set sinks [get_full_name $pin] $pin
}

# ARRIVALS
# Every flop and SRAM takes the rising edge, and each clock rises at 0, so the
# late rise arrival at a sink is its insertion delay at this corner.
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
  set sink_clocks [get_property $pin clocks]
  if {![llength $sink_clocks]} {
    lappend unclocked $name
    continue
  }
  foreach clock $sink_clocks {
    dict lappend arrivals [get_name $clock] [list [get_property $pin arrival_max_rise] $name]
  }
}

# FIGURES
# pclk, the asynchronous APB clock, has no insertion target and is only reported.
set judged clk
set insertion_limit 595.0
set skew_limit 100.0
set failed 0
set report $reports/clock_tree_$corner.rpt
set channel [open $report w]
puts $channel "Sinks: [dict size $sinks] flop and SRAM clock pins, [llength $memories] SRAMs"
if {![dict exists $arrivals $judged]} {
  puts "clock_tree $corner: no sink is reached by $judged: FAIL"
  incr failed
}
dict for {clock list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set figures [format "insertion %.1f to %.1f ps, skew %.1f ps over %d sinks, latest %s, earliest %s" \
    $earliest $latest $skew [llength $sorted] $latest_pin $earliest_pin]
  if {$clock eq $judged} {
    set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts "clock_tree $corner $clock $figures: $verdict (limits $insertion_limit ps and $skew_limit ps)"
  } else {
    puts "clock_tree $corner $clock $figures: not judged"
  }

  puts $channel "\n$clock at $corner, latest sinks"
  foreach entry [lrange [lreverse $sorted] 0 29] {
    puts $channel [format "  %8.1f  %s" {*}$entry]
  }
  puts $channel "$clock at $corner, earliest sinks"
  foreach entry [lrange $sorted 0 29] {
    puts $channel [format "  %8.1f  %s" {*}$entry]
  }
}

# PARTS
# The plan's clock budget is split by part: each partition's free flops,
# gated flops (behind a clock gate) and SRAM clock pins, and the top's own.
if {[dict exists $arrivals $judged]} {
  set memory_names [dict create]
  foreach cell $memories {
    dict set memory_names [get_full_name $cell] 1
  }
  set parts [dict create]
  foreach entry [dict get $arrivals $judged] {
    lassign $entry arrival name
    set pin [dict get $sinks $name]
    set cell [get_cells -of_objects $pin]
    set region top
    if {[regexp {^(u_bank\d|u_merger)/} $name -> instance]} {
      set region $instance
    }
    if {[dict exists $memory_names [get_full_name $cell]]} {
      set kind "SRAM clock pins"
    } else {
      set kind "free flops"
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set kind "gated flops"
        }
      }
    }
    dict lappend parts "$region, $kind" $arrival
  }
  puts $channel "\n$judged at $corner by part: sinks, earliest, median, latest (ps)"
  foreach part [lsort [dict keys $parts]] {
    set values [lsort -real [dict get $parts $part]]
    set line [format "  %-32s %6d  %8.1f  %8.1f  %8.1f" $part [llength $values] \
      [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
    puts $channel $line
    puts "clock_tree $corner $judged part$line"
  }
}
close $channel

if {[llength $unclocked]} {
  puts "clock_tree $corner: [llength $unclocked] sinks reached by no clock, among them [join [lrange $unclocked 0 4] {, }]: FAIL"
  incr failed
}
puts "clock_tree: sinks in $report"

if {$failed} {
  exit 1
}
