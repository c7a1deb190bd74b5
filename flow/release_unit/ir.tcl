set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)

# PARTITION POWER
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(MACRO_POWER_MW) $master] / 1000.0}] -corner slow
}

# PARTITION SUPPLY PINS
# The analysis feeds a pin shape at its centre only, so a partition strap
# would carry all of its current along M5 to the nearest M6 crossing. Each
# strap is given pin pieces in this session, so that the partition's current
# enters along its straps as it does in the partition's own analysis. The
# partition's own mesh is thereby taken as ideal: its drop is its own share.
set piece [expr {round($::env(PIN_PIECE) * $units)}]
foreach master [lsort -unique [lmap inst [macro_instances] {$inst getMaster}]] {
  set pieces 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        for {set y [$box yMin]} {$y + 2 * $piece <= [$box yMax]} {incr y $piece} {
          odb::dbBox_create $mpin [$box getTechLayer] [$box xMin] $y [$box xMax] [expr {$y + $piece}]
          incr pieces
        }
      }
    }
  }
  puts "[$master getName]: $pieces supply pin pieces"
}

# BUMPS
# Both rails share the bump columns, one pitch apart, and alternate along each
# column, so each rail's bumps are one pitch apart both ways. The first column
# stands over the west strip, whose cells drew the top's worst drop with the
# nearest column 24 um east of them (run 019 F). Every hot spot gets a VDD bump
# above its centre and a VSS bump below it. A source spreads over the straps
# under its pad.
set first_x [expr {$::env(WEST_STRIP) / 2.0}]
set first_y [expr {$die_top / 2 - floor($die_top / 2 / $pitch) * $pitch}]
set bumps [dict create VDD {} VSS {}]
for {set x $first_x} {$x < $die_right} {set x [expr {$x + $pitch}]} {
  for {set y $first_y} {$y < $die_top} {set y [expr {$y + $pitch}]} {
    dict lappend bumps VDD [list $x $y]
    if {$y + $pitch / 2 < $die_top} {
      dict lappend bumps VSS [list $x [expr {$y + $pitch / 2}]]
    }
  }
}
# A spot named die stands at die coordinates, not in a partition.
foreach {spot_master spot_x spot_y} $::env(HOT_SPOTS) {
  if {$spot_master eq "die"} {
    dict lappend bumps VDD [list $spot_x [expr {$spot_y + $::env(BUMP_PAIR_OFFSET)}]]
    dict lappend bumps VSS [list $spot_x [expr {$spot_y - $::env(BUMP_PAIR_OFFSET)}]]
  }
}
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] origin_x origin_y
  foreach {spot_master spot_x spot_y} $::env(HOT_SPOTS) {
    if {$spot_master ne $master} {
      continue
    }
    set x [expr {double($origin_x) / $units + $spot_x}]
    set y [expr {double($origin_y) / $units + $spot_y}]
    dict lappend bumps VDD [list $x [expr {$y + $::env(BUMP_PAIR_OFFSET)}]]
    dict lappend bumps VSS [list $x [expr {$y - $::env(BUMP_PAIR_OFFSET)}]]
  }
}

# ANALYSIS
# The drop of each partition is read at its supply pins, where the
# partition's own share of the budget begins.
set worst 0.0
foreach {net voltage} [list VDD $::env(VOLTAGE) VSS 0] {
  set source_file $::env(BUILD_DIR)/bumps_$net.loc
  set channel [open $source_file w]
  foreach bump [dict get $bumps $net] {
    puts $channel [format "%.3f, %.3f, %.3f, %s" {*}$bump $pad $voltage]
  }
  close $channel
  puts "Bumps on $net: [llength [dict get $bumps $net]]"
  tee -variable report [list analyze_power_grid -net $net -corner slow -vsrc $source_file \
    -voltage_file $::env(BUILD_DIR)/ir_$net.csv]
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $report -> drop]} {
    utl::error FLW 241 "no IR drop figure for $net"
  }
  puts "Static IR drop on $net: $drop % (limit $::env(IR_LIMIT_PCT) %)"
  set worst [expr {max($worst, $drop)}]
}
puts "Static IR drop, worst rail: $worst % (limit $::env(IR_LIMIT_PCT) %)"
