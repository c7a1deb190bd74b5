source $::env(PROJECT_ROOT)/flow/scripts/scan_check.tcl

# CURVE ORDER
# A Moore curve is a closed Hilbert curve. It starts and ends in the two
# middle cells of the bottom row, so a chain cut from it begins and ends near
# its ports, and neighbours on the curve are neighbours on the die.
proc scan::hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan::moore_index {size x y} {
  set half [expr {$size / 2}]
  if {$x < $half} {
    set quadrant [expr {$y < $half ? 0 : 1}]
    set index [scan::hilbert_index $half [expr {$y % $half}] [expr {$half - 1 - $x}]]
  } else {
    set quadrant [expr {$y < $half ? 3 : 2}]
    set index [scan::hilbert_index $half [expr {$half - 1 - $y % $half}] [expr {$x - $half}]]
  }
  return [expr {$quadrant * $half * $half + $index}]
}

# Sorts {x y item} points along a Moore curve laid over their bounding box.
# The bottom of the curve lies on the side of the box nearest the ports, with
# its open end level with them.
proc scan::curve_order {points pin_x pin_y} {
  set left Inf
  set right -Inf
  set bottom Inf
  set top -Inf
  foreach point $points {
    lassign $point x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set gaps [dict create west [expr {$pin_x - $left}] east [expr {$right - $pin_x}] \
    south [expr {$pin_y - $bottom}] north [expr {$top - $pin_y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

  set frame {}
  set span 1.0
  foreach point $points {
    lassign $point x y item
    switch $side {
      west  { set along [expr {$y - $pin_y}]; set away [expr {$x - $left}] }
      east  { set along [expr {$pin_y - $y}]; set away [expr {$right - $x}] }
      south { set along [expr {$pin_x - $x}]; set away [expr {$y - $bottom}] }
      north { set along [expr {$x - $pin_x}]; set away [expr {$top - $y}] }
    }
    set span [expr {max($span, 2.0 * abs($along), double($away))}]
    lappend frame [list $along $away $item]
  }

  set size 4096
  set keyed {}
  foreach point $frame {
    lassign $point along away item
    set u [expr {min($size - 1, max(0, int(($along / $span + 0.5) * $size)))}]
    set v [expr {min($size - 1, max(0, int($away / $span * $size)))}]
    lappend keyed [list [scan::moore_index $size $u $v] $item]
  }
  set order {}
  foreach point [lsort -integer -index 0 $keyed] {
    lappend order [lindex $point 1]
  }
  return $order
}

# Cuts the ordered units into chains whose lengths differ by at most one
# flop. A synchronizer pair that would overfill a chain stays for the next
# one, and the next single flop closes the chain instead.
proc scan::balanced_cut {units count total} {
  set chains {}
  set next 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count)}]
    set last [expr {$chain == $count - 1}]
    set members {}
    set filled 0
    while {$next < [llength $units] && ($filled < $size || $last)} {
      set unit [lindex $units $next]
      if {!$last && $filled + [llength $unit] > $size} {
        set single -1
        for {set later [expr {$next + 1}]} {$later < [llength $units]} {incr later} {
          if {[llength [lindex $units $later]] == 1} {
            set single $later
            break
          }
        }
        if {$single < 0} {
          break
        }
        set unit [lindex $units $single]
        set units [linsert [lreplace $units $single $single] $next $unit]
      }
      lappend members {*}$unit
      incr filled [llength $unit]
      incr next
    }
    lappend chains $members
  }
  return $chains
}

# NETLIST EDITS
# Removes a net left without loads, with the buffers, inverters and tie
# cells that drove only it.
proc scan::remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$driver getInst]
    if {[$cell isDoNotTouch] || ([scan::repeater $cell] eq "" && ![string match TIE* [[$cell getMaster] getName]])} {
      return
    }
    set input [scan::pin_of $cell INPUT]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc scan::connect_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [scan::port scan_in $index]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $qn connect $net
    }
  }

  # The RTL ties scan_out low until the chain exists.
  set scan_out [scan::port scan_out $index]
  set constant [$scan_out getNet]
  if {$constant ne "NULL"} {
    set driver [scan::source $constant]
    if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 164 "[$scan_out getName] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    $scan_out disconnect
    scan::remove_unloaded $constant
  }
  $scan_out connect $net
}

proc scan::center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STITCHING
proc stitch_scan_chains {} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set units_per_micron [$block getDbUnitsPerMicron]
  set chains [scan::declared_chains]
  set clocks [scan::flop_clocks]

  # CLOCK DOMAINS
  set domains [dict create]
  dict for {flop clock} $clocks {
    dict lappend domains $clock $flop
  }
  set chain_clocks {}
  foreach {index clock} $chains {
    scan::port scan_in $index
    scan::port scan_out $index
    if {$clock ni $chain_clocks} {
      lappend chain_clocks $clock
    }
  }
  dict for {clock flops} $domains {
    if {$clock ni $chain_clocks} {
      utl::error FLW 165 "[llength $flops] scan flops on $clock have no chain in SCAN_CHAINS: [lmap flop [lrange $flops 0 4] {$flop getName}]"
    }
  }
  foreach clock $chain_clocks {
    if {![dict exists $domains $clock]} {
      utl::error FLW 166 "SCAN_CHAINS names $clock, which clocks no scan flop"
    }
  }

  # PLACEHOLDERS
  # Floorplan ties each SI to its own flop's QN, and global placement ties the
  # spare flops' SI low. Buffers may have been put on those nets since. Any
  # other source means the design is stitched already.
  set foreign {}
  dict for {flop clock} $clocks {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [scan::source $net]
    if {$driver eq "NULL" || ([$driver getInst] ne $flop && ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
      lappend foreign [$flop getName]
    }
  }
  if {[llength $foreign] > 0} {
    utl::error FLW 167 "[llength $foreign] scan inputs hold no placeholder: [lrange $foreign 0 4]"
  }
  dict for {flop clock} $clocks {
    set scan_input [$flop findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} {
      $scan_input disconnect
      scan::remove_unloaded $net
    }
  }

  # SYNCHRONIZERS
  set partner [dict create]
  set faults {}
  foreach {first second fault} [scan::synchronizers $clocks] {
    if {$fault ne ""} {
      lappend faults $fault
    } else {
      dict set partner $first $second
      puts "Scan synchronizer: [$first getName] then [$second getName]"
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 168 "synchronizer stages cannot be kept together: [join $faults {; }]"
  }
  set seconds [dict values $partner]

  # ORDER AND CONNECT
  # A synchronizer's two stages move as one unit, so the first is always
  # followed by its second.
  set report {}
  foreach clock $chain_clocks {
    set indexes {}
    foreach {index chain_clock} $chains {
      if {$chain_clock eq $clock} {
        lappend indexes $index
      }
    }
    set points {}
    foreach flop [dict get $domains $clock] {
      if {$flop in $seconds} {
        continue
      }
      set unit [list $flop]
      if {[dict exists $partner $flop]} {
        lappend unit [dict get $partner $flop]
      }
      lappend points [list {*}[scan::center $flop] $unit]
    }

    set pin_x 0.0
    set pin_y 0.0
    foreach index $indexes {
      foreach name {scan_in scan_out} {
        set bterm [scan::port $name $index]
        if {[llength [$bterm getBPins]] == 0} {
          utl::error FLW 169 "[$bterm getName] has no pin, so its chain cannot be ordered"
        }
        lassign [scan::center $bterm] x y
        set pin_x [expr {$pin_x + $x / (2.0 * [llength $indexes])}]
        set pin_y [expr {$pin_y + $y / (2.0 * [llength $indexes])}]
      }
    }

    # Once the clock tree is built, the flops of one leaf stay together and the
    # leaves follow the curve by their centres, so that a scan path crosses
    # between leaves only at a leaf's end. Ordered by location alone, 4,776
    # of the merger's scan inputs missed hold and 6,500 buffers did not mend
    # them.
    set leaves [dict create]
    foreach point $points {
      lassign $point x y unit
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $point
    }
    set centres {}
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $members {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
    }
    set units {}
    foreach leaf [scan::curve_order $centres $pin_x $pin_y] {
      lappend units {*}[scan::curve_order [dict get $leaves $leaf] $pin_x $pin_y]
    }
    set cuts [scan::balanced_cut $units [llength $indexes] [llength [dict get $domains $clock]]]
    foreach index $indexes flops $cuts {
      # With SCAN_END_NEAR_PORT, the chain's flop nearest its scan output
      # moves to the end of the chain. In run 023 a bank chain ended on a flop
      # 534 ps from the bank's clock pin to its port, which failed the top's
      # budget for scan_out in func mode by 17.3 ps. Synchronizer stages stay
      # where they are.
      if {[info exists ::env(SCAN_END_NEAR_PORT)] && $::env(SCAN_END_NEAR_PORT)} {
        lassign [scan::center [scan::port scan_out $index]] out_x out_y
        set nearest -1
        set nearest_distance Inf
        foreach flop $flops position [lsearch -all $flops *] {
          if {[dict exists $partner $flop] || $flop in $seconds} {
            continue
          }
          lassign [scan::center $flop] x y
          set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
          if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $position
          }
        }
        if {$nearest >= 0} {
          set last [lindex $flops $nearest]
          set flops [concat [lreplace $flops $nearest $nearest] [list $last]]
          puts "Scan chain $index ends on [$last getName], [format %.1f [expr {double($nearest_distance) / $units_per_micron}]] um from its output"
        }
      }
      scan::connect_chain $index $flops
      lassign [scan::center [scan::port scan_in $index]] last_x last_y
      set wire 0
      foreach object [concat $flops [list [scan::port scan_out $index]]] {
        lassign [scan::center $object] x y
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
      }
      set wire [expr {double($wire) / $units_per_micron}]
      lappend report $index $clock $flops $wire
      puts "Scan chain $index stitched: clock $clock, [llength $flops] flops, [format %.0f $wire] um between cell centres"
    }
  }

  # REPORT
  set file [open $::env(BUILD_DIR)/scan_chains.rpt w]
  puts $file "design [$block getName]"
  foreach {index clock flops wire} $report {
    puts $file "chain $index clock $clock length [llength $flops] wire [format %.1f $wire]"
    foreach flop $flops {
      puts $file "  [$flop getName]"
    }
  }
  close $file

  check_scan_chains
  puts "Scan stitching took [expr {([clock milliseconds] - $start) / 1000.0}] s"
}
