namespace eval scan {}

# CHAIN LIST
proc scan::declared_chains {} {
  if {![info exists ::env(SCAN_CHAINS)] || [llength $::env(SCAN_CHAINS)] == 0 || [llength $::env(SCAN_CHAINS)] % 2 != 0} {
    utl::error FLW 160 "SCAN_CHAINS must list pairs of chain index and clock port"
  }
  return $::env(SCAN_CHAINS)
}

proc scan::port {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 161 "the design has no port $name\[$index\]"
  }
  return $bterm
}

# CELLS AND PINS
proc scan::repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB[0-9])} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return ""
}

proc scan::pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc scan::flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# CLOCK DOMAINS
# The clock pin is followed back through buffers, inverters and clock gates
# to an input port. A flop on an odd number of inverters gets the port name
# with "inverted" added, so it matches no chain clock.
proc scan::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "[$bterm getName] inverted" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set kind [scan::repeater $cell]
    if {$kind eq ""} {
      break
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[scan::pin_of $cell INPUT] getNet]
  }

  # Where the netlist walk stops (a cell of the tree that is neither a buffer,
  # an inverter nor a clock gate), the timer names the clock, whose name is
  # that of its port.
  set names {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend names [get_name $clock]
  }
  if {[llength $names] == 1 && [[ord::get_db_block] findBTerm [lindex $names 0]] ne "NULL"} {
    puts "Scan clock of [$inst getName] taken from the timer: [lindex $names 0]"
    return [lindex $names 0]
  }
  return ""
}

proc scan::flop_clocks {} {
  set clocks [dict create]
  set untraced {}
  foreach flop [scan::flops] {
    set clock [scan::clock_root $flop]
    if {$clock eq ""} {
      lappend untraced [$flop getName]
    }
    dict set clocks $flop $clock
  }
  if {[llength $untraced] > 0} {
    utl::error FLW 162 "[llength $untraced] scan flops have a clock that does not trace to a port: [lrange $untraced 0 4]"
  }
  return $clocks
}

# NET TRACING
# Loads of a net seen through buffers and inverters, as triples of kind (pin
# or port), object and inverter count.
proc scan::loads {net {inversions 0}} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set cell [$iterm getInst]
    set kind [scan::repeater $cell]
    if {$kind eq ""} {
      lappend ends pin $iterm $inversions
      continue
    }
    set output [scan::pin_of $cell OUTPUT]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend ends {*}[scan::loads [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends port $bterm $inversions
    }
  }
  return $ends
}

# Driver of a net behind buffers and inverters, or NULL for a port, a
# constant or an undriven net.
proc scan::source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [scan::repeater [$driver getInst]] eq ""} {
      return $driver
    }
    set net [[scan::pin_of [$driver getInst] INPUT] getNet]
  }
  return NULL
}

# SYNCHRONIZERS
# A first stage is a flop whose D comes, through buffers and inverters only,
# from a flop on another clock. Its QN may reach only D and SI of one flop of
# its own clock, the second stage. Each entry is first stage, second stage
# (empty when none is found) and the fault, if any.
proc scan::synchronizers {clocks} {
  set found {}
  dict for {flop clock} $clocks {
    set driver [scan::source [[$flop findITerm D] getNet]]
    if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sender [$driver getInst]
    set sender_clock [expr {[dict exists $clocks $sender] ? [dict get $clocks $sender] : [scan::clock_root $sender]}]
    if {$sender_clock eq $clock} {
      continue
    }
    set seconds {}
    set strays {}
    set qn [[$flop findITerm QN] getNet]
    if {$qn ne "NULL"} {
      foreach {kind object inversions} [scan::loads $qn] {
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "D" && [dict exists $clocks [$object getInst]]} {
          lappend seconds [$object getInst]
        }
      }
      foreach {kind object inversions} [scan::loads $qn] {
        if {$kind eq "pin" && [$object getInst] in $seconds && [[$object getMTerm] getName] in {D SI}} {
          continue
        }
        lappend strays [expr {$kind eq "pin" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : [$object getName]}]
      }
    }
    set second [lindex $seconds 0]
    if {[llength $seconds] != 1} {
      lappend found $flop "" "[$flop getName] crosses from $sender_clock but its QN reaches [llength $seconds] flops"
    } elseif {[dict get $clocks $second] ne $clock} {
      lappend found $flop $second "second stage [$second getName] of [$flop getName] is not on $clock"
    } elseif {[llength $strays] > 0} {
      lappend found $flop $second "QN of first stage [$flop getName] also reaches [lrange $strays 0 4]"
    } else {
      lappend found $flop $second ""
    }
  }
  return $found
}

# CHAIN TRACING
# Follows scan_in[index] through SI to QN to scan_out[index]. Returns the
# flops, the inverter count on the links and a fault, empty when the chain
# is whole.
proc scan::trace_chain {index} {
  set net [[scan::port scan_in $index] getNet]
  set flops {}
  set inversions 0
  set seen [dict create]
  set limit [llength [scan::flops]]
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $inversions "open after [llength $flops] flops"]
    }
    set inputs {}
    set ports {}
    foreach {kind object count} [scan::loads $net] {
      if {$kind eq "port"} {
        if {[string match scan_out* [$object getName]]} {
          lappend ports [$object getName] $count
        }
      } elseif {[[$object getMTerm] getName] eq "SI" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
        lappend inputs [$object getInst] $count
      }
    }
    set reached [expr {[llength $inputs] / 2 + [llength $ports] / 2}]
    if {$reached == 0} {
      return [list $flops $inversions "open after [llength $flops] flops"]
    }
    if {$reached > 1} {
      return [list $flops $inversions "forks after [llength $flops] flops into [expr {[llength $inputs] / 2}] scan inputs and ports [dict keys $ports]"]
    }
    if {[llength $ports] > 0} {
      lassign $ports name count
      incr inversions $count
      if {$name ne "scan_out\[$index\]"} {
        return [list $flops $inversions "ends on $name"]
      }
      return [list $flops $inversions ""]
    }
    lassign $inputs flop count
    incr inversions $count
    if {[dict exists $seen $flop] || [llength $flops] > $limit} {
      return [list $flops $inversions "loops back to [$flop getName]"]
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# CHECK
# Every scan flop on exactly one declared chain, one clock a chain, a first
# stage followed by its own second stage, and chains of one clock within one
# flop of each other. The verdict is also left in scan::passed and
# scan::summary for a caller that catches the error.
proc check_scan_chains {} {
  set scan::passed 0
  set scan::summary "the check did not finish"
  set chains [scan::declared_chains]
  set clocks [scan::flop_clocks]
  set faults {}

  # TRACE
  set owner [dict create]
  set lengths [dict create]
  set sequences [dict create]
  set traced 0
  foreach {index clock} $chains {
    lassign [scan::trace_chain $index] flops inversions fault
    set position 0
    set domains {}
    foreach flop $flops {
      if {[dict exists $owner $flop]} {
        lappend faults "[$flop getName] is on chains [lindex [dict get $owner $flop] 0] and $index"
      } else {
        dict set owner $flop [list $index $position]
      }
      lappend domains [dict get $clocks $flop]
      incr position
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] > 1 || ([llength $domains] == 1 && [lindex $domains 0] ne $clock)} {
      set mixed "holds flops of [join $domains {, }]"
      set fault [expr {$fault eq "" ? $mixed : "$fault, $mixed"}]
    }
    if {$fault eq ""} {
      incr traced
    } else {
      lappend faults "chain $index $fault"
    }
    dict set lengths $index [llength $flops]
    dict set sequences $index $flops
    puts "Scan chain $index: clock $clock, [llength $flops] flops, $inversions inverters, [expr {$fault eq "" ? "whole" : $fault}]"
  }
  if {$traced != [llength $chains] / 2} {
    lappend faults "$traced of [expr {[llength $chains] / 2}] expected chains without fault"
  }

  # COVERAGE
  set left_out {}
  dict for {flop clock} $clocks {
    if {![dict exists $owner $flop]} {
      lappend left_out [$flop getName]
    }
  }
  if {[llength $left_out] > 0} {
    lappend faults "[llength $left_out] scan flops on no chain: [lrange $left_out 0 4]"
  }

  # SYNCHRONIZERS
  set pairs 0
  foreach {first second fault} [scan::synchronizers $clocks] {
    incr pairs
    if {$fault ne ""} {
      lappend faults $fault
      continue
    }
    if {![dict exists $owner $first]} {
      continue
    }
    lassign [dict get $owner $first] index position
    set next [lindex [dict get $sequences $index] [expr {$position + 1}]]
    if {$next ne $second} {
      lappend faults "first stage [$first getName] on chain $index is followed by [expr {$next eq "" ? "scan_out" : [$next getName]}], not by [$second getName]"
    }
  }
  puts "Scan synchronizers: $pairs first stages"

  # BALANCE
  foreach clock [lsort -unique [dict values $chains]] {
    set sizes {}
    foreach {index chain_clock} $chains {
      if {$chain_clock eq $clock} {
        lappend sizes [dict get $lengths $index]
      }
    }
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
      lappend faults "chains on $clock differ by more than one flop: $sizes"
    }
  }

  foreach fault $faults {
    puts "Scan fault: $fault"
  }
  if {[llength $faults] > 0} {
    set count [expr {[llength $faults] == 1 ? "1 fault" : "[llength $faults] faults"}]
    set scan::summary "$count, first: [lindex $faults 0]"
    utl::error FLW 163 "scan chains have $count"
  }
  set scan::passed 1
  set scan::summary "[dict size $owner] flops on [expr {[llength $chains] / 2}] chains of [join [dict values $lengths] {, }] flops"
  puts "Scan chains: $scan::summary"
  return $scan::summary
}
