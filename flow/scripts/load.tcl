source $::env(PLATFORM_TCL)
suppress_message STA 1140
set_thread_count $::env(NUM_CORES)
set stage_start [clock seconds]

# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

proc open_stage {odb} {
  read_db $odb
  read_constraints $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(PNR_DONT_USE)
  set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
}

# HOLD REPAIR
# The platform bars the HB delay cells with the other xp cells. Hold repair
# alone may use them, because one HB cell stands for several buffers on the
# SRAM write pins, which need about 60 ps at FF.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_utilization $::env(PLACE_MAX_UTILIZATION)
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  puts "Stage $name took [expr {[clock seconds] - $::stage_start}] s"
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# CONSTRAINT CHECKS
# Every warning while the SDC is read counts as an error, so that a name that
# matches nothing stops the flow instead of dropping its constraint.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $messages]
  foreach line $warnings {
    puts $line
  }
  if {[llength $warnings] > 0} {
    utl::error FLW 101 "[llength $warnings] warnings while reading $sdc"
  }

  # With scan left free, setup from scan enable and test mode is not timed in
  # the flow. In mission mode both are constant, and the shift mode runs at
  # 5 ns, so only their hold paths are repaired here. The reset port goes too,
  # because with test mode free its bypass reaches every reset pin within the
  # mission period, a path that exists only in the shift mode.
  if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)} {
    set_false_path -setup -from [get_ports {scan_en test_mode rst_n}]
  }
}

# A level may name outputs that stay unconstrained until its partitions' scan
# chains are stitched (UNSTITCHED_SCAN_OUTPUTS). Only those exact ports pass.
proc check_constrained {} {
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set allowed {}
  if {[info exists ::env(UNSTITCHED_SCAN_OUTPUTS)]} {
    set allowed $::env(UNSTITCHED_SCAN_OUTPUTS)
  }
  set left {}
  set passed {}
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $name]} {
      continue
    }
    if {[lsearch -exact $allowed $name] >= 0} {
      lappend passed $name
    } else {
      lappend left $line
    }
  }
  if {[llength $passed] > 0} {
    puts "Unconstrained until the partition scan chains are stitched: [join $passed]"
  }
  if {[llength $left] > 0} {
    puts $messages
    utl::error FLW 102 "check_setup found unconstrained or unclocked logic"
  }
}

# MACRO CHECKS
proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [[[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)] getPitchY]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set errors {}
  set placed {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend errors "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || [$box yMin] % $pitch != 0} {
      lappend errors "$name is off the site and track grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  foreach line $errors {
    puts "Illegal macro: $line"
  }
  if {[llength $errors] > 0} {
    utl::error FLW 103 "[llength $errors] macro placement errors"
  }
}

proc instances_of {master_name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# PLACEMENT HELPERS
# A macro is snapped to the site grid in x and to the pin layer's tracks in y,
# then moved inwards by one step where that left the core.
proc snap {value grid {offset 0} {direction round}} {
  return [expr {[tcl::mathfunc::$direction [expr {($value - $offset) / $grid}]] * $grid + $offset}]
}

proc place_macro_at {inst x y orientation} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $units}]
  set pitch [expr {double([[[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)] getPitch]) / $units}]
  lassign [size_of $inst] width height
  set left [expr {double([$core xMin]) / $units}]
  set x [snap $x $site_width $left]
  if {$x < $left} {
    set x [expr {$x + $site_width}]
  } elseif {$x + $width > double([$core xMax]) / $units} {
    set x [expr {$x - $site_width}]
  }
  set y [snap $y $pitch]
  if {$y < double([$core yMin]) / $units} {
    set y [expr {$y + $pitch}]
  } elseif {$y + $height > double([$core yMax]) / $units} {
    set y [expr {$y - $pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Pins go on the die edge in the given order, one every `step` routing tracks,
# from `start` um along the edge (from the south or the west corner).
proc place_pin_row {pins edge start step} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set right [expr {double([$die xMax]) / $units}]
  set top [expr {double([$die yMax]) / $units}]
  if {$edge in {west east}} {
    set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)]
    set grid [$block findTrackGrid $layer]
    set offset [expr {double([lindex [$grid getGridY] 0]) / $units}]
  } else {
    set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)]
    set grid [$block findTrackGrid $layer]
    set offset [expr {double([lindex [$grid getGridX] 0]) / $units}]
  }
  set pitch [expr {double([$layer getPitch]) / $units}]
  set width [expr {double([$layer getWidth]) / $units}]
  set length 0.192
  set position [snap $start $pitch $offset]
  foreach pin $pins {
    switch $edge {
      west  { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {$right - $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $position [expr {$top - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -placed_status
    set position [expr {$position + $step * $pitch}]
  }
  return $position
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
