set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)] getPitch]) / $units}]

proc outline {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $units}}]
}

# BANK COLUMN
# Bank 0 in the south, the others stacked above it, all unmirrored so that
# every ingress edge faces the west strip.
set banks {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_bank$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hazard_bank"} {
    utl::error FLW 201 "u_bank$index is not a hazard_bank"
  }
  lappend banks $inst
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set column_left $::env(WEST_STRIP)
set column_bottom $::env(SOUTH_STRIP)
foreach inst $banks index {0 1 2 3} {
  place_macro_at $inst $column_left [expr {$column_bottom + $index * ($bank_height + $::env(BANK_SPACING))}] R0
}
lassign [outline [lindex $banks 0]] column_left column_bottom column_right
set column_top [lindex [outline [lindex $banks 3]] 3]
set column_centre [expr {($column_bottom + $column_top) / 2}]

# MERGER
# On the east side, centred on banks 1 and 2, with room for the egress
# buffers between it and the die edge.
set merger [$block findInst u_merger]
if {$merger eq "NULL" || [[$merger getMaster] getName] ne "merger"} {
  utl::error FLW 202 "u_merger is not a merger"
}
lassign [size_of $merger] merger_width merger_height
set merger_left [expr {$die_right - $::env(EGRESS_STRIP) - $merger_width}]
place_macro_at $merger $merger_left [expr {$column_centre - $merger_height / 2}] R0
lassign [outline $merger] merger_left merger_bottom merger_right merger_top

# CHANNELS
# Snapping to the site grid may widen a channel by one site (0.054 um).
set channels [list \
  "west strip" $column_left \
  "south strip" $column_bottom \
  "north strip" [expr {$die_top - $column_top}] \
  "bank column to merger" [expr {$merger_left - $column_right}] \
  "merger to east edge" [expr {$die_right - $merger_right}]]
foreach lower [lrange $banks 0 2] upper [lrange $banks 1 3] {
  lappend channels "[$lower getName] to [$upper getName]" [expr {[lindex [outline $upper] 1] - [lindex [outline $lower] 3]}]
}
foreach {name width} $channels {
  puts "Channel $name: [format %.2f $width] um"
  if {$width > 10.0 + 0.06 || $width < 0} {
    utl::error FLW 203 "channel $name is [format %.2f $width] um wide"
  }
}

# TRACKER STATE
# The tracker's expected values and known bits, 800 flops, filled the west
# strip along its whole length with the ingress, crossbar and repeater
# cells, and global routing overflowed 5,924 edges there (run 020). They
# stand in the south-east area instead, below the merger and clear of its
# release pins, and reach the strip over bank 0 on M6 and M7.
# Detailed placement keeps every other cell out of the region, so the
# channel along the bank column stays outside it, for the repeaters of the
# nets that cross to the region. Its routes crowded the region's north edge
# (run 020), so it now reaches down into the south strip and up to 20 um
# below the merger.
set region_box [list $merger_left 1.0 \
  [expr {$die_right - 1.0}] [expr {$merger_bottom - $::env(TRACKER_REGION_GAP)}]]
set region [odb::dbRegion_create $block tracker_state]
odb::dbBox_create $region {*}[lmap edge $region_box {expr {round($edge * $units)}}]
set group [odb::dbGroup_create $region tracker_state]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_tracker\.(expected|channel_known)} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 205 "no tracker state flops found for the south-east region"
}
puts "Tracker state: $members flops in ([join [lmap edge $region_box {format %.1f $edge}] {, }])"

# RESET SYNCHRONIZER
# The core reset synchronizer stands at the foot of the west strip beside
# the rst_n pin, fixed on the first free sites of two rows there. Placed with
# its loads, it was 247 ps late for recovery from the pin (run 020), and a
# placement region that small left global placement without free area
# (GPL-0304, run 021). Its registered copies carry the reset to each region.
set stage_row $::env(RESET_SYNC_FIRST_ROW)
foreach name {u_reset_core.u_stage1 u_reset_core.u_stage2} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 206 "reset synchronizer stage $name not found"
  }
  set row [lindex [$block getRows] $stage_row]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set x [expr {$row_x + $::env(RESET_SYNC_SITE) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  incr stage_row 2
}

# BLOCKAGES
# Nothing of the top sits between two banks, since no pin faces that gap.
foreach lower [lrange $banks 0 2] upper [lrange $banks 1 3] {
  create_blockage -region [list $column_left [lindex [outline $lower] 3] $column_right [lindex [outline $upper] 1]]
}

# PINS
# Pins follow the order of the specification. APB comes down over the
# north-east area and the clock and reset enter near the south-west corner,
# on every third track.
proc centred_start {count centre} {
  global pin_pitch
  return [expr {$centre - $count * 3 * $pin_pitch / 2}]
}

# Packed on every third track at mid-height, the 260 ingress pins took 37 um
# of the 10 um west strip, and global routing overflowed 11,298 edges there
# (run 018). They are now spread along the west edges of banks 1 and 2, from
# where the crossbar's records reach the farthest bank pins. The two streams
# alternate bit by bit, so that both channel fields, which the tracker
# compares with each other, enter next to each other.
set ingress [list in0_valid in1_valid]
foreach bit0 [port_names in0_data*] bit1 [port_names in1_data*] {
  lappend ingress $bit0 $bit1
}
lappend ingress in0_ready in1_ready
set ingress_bottom [lindex [outline [lindex $banks 1]] 1]
set ingress_top [lindex [outline [lindex $banks 2]] 3]
set step [expr {int(($ingress_top - $ingress_bottom) / ([llength $ingress] * $pin_pitch))}]
place_pin_row $ingress west [expr {$column_centre - [llength $ingress] * $step * $pin_pitch / 2}] $step

# Each egress pin faces the merger's own pin of the same name, so the egress
# buffer between them needs no jog.
set merger_y [expr {double([lindex [$merger getLocation] 1]) / $units}]
set egress [concat out_valid [port_names out_keep*] [port_names out_data*] out_ready]
foreach pin $egress {
  set mterm [[$merger getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 204 "the merger has no pin $pin"
  }
  set box [$mterm getBBox]
  set y [expr {$merger_y + double([$box yMin] + [$box yMax]) / 2 / $units}]
  place_pin_row [list $pin] east $y 1
}

set apb [concat pclk presetn [port_names paddr*] psel penable pwrite [port_names pwdata*] [port_names prdata*] pready pslverr]
place_pin_row $apb north [centred_start [llength $apb] [expr {($column_right + $die_right) / 2}]] 3

set control [concat clk rst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
place_pin_row $control south 2.0 3
