set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

# HAZARD SRAMS
# Two by two in the north-west corner. The left column is mirrored, so all
# four pin edges face the channel between the columns.
set hazard [instances_of fakeregfile_128x64]
if {[llength $hazard] != 4} {
  utl::error FLW 111 "expected 4 hazard SRAMs, found [llength $hazard]"
}
lassign [size_of [lindex $hazard 0]] hazard_width hazard_height
set hazard_right_x [expr {$core_left + $hazard_width + $channel}]
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)] getPitch]) / $units}]
set hazard_bottom [snap [expr {$core_top - 2 * $hazard_height}] $pin_pitch 0 floor]
foreach inst $hazard row {1 1 0 0} column {0 1 0 1} {
  set y [expr {$hazard_bottom + $row * $hazard_height}]
  if {$column == 0} {
    place_macro_at $inst $core_left $y MY
  } else {
    place_macro_at $inst $hazard_right_x $y R0
  }
}

# HOLD SRAMS
# In the south-east corner, facing each other across one channel. A strip is
# left below them, so that the channel opens to the south-west as well and
# its logic need not detour around an SRAM that no horizontal layer crosses.
set hold [instances_of fakeram_256x128]
if {[llength $hold] != 2} {
  utl::error FLW 112 "expected 2 hold SRAMs, found [llength $hold]"
}
lassign [size_of [lindex $hold 0]] hold_width hold_height
set hold_left_x [expr {$core_right - 2 * $hold_width - $channel}]
set hold_bottom [expr {$core_bottom + $::env(HOLD_SOUTH_GAP)}]
place_macro_at [lindex $hold 0] $hold_left_x $hold_bottom MY
place_macro_at [lindex $hold 1] [expr {$core_right - $hold_width}] $hold_bottom R0
set hold_top [expr {$hold_bottom + $hold_height}]

# CHANNEL MOUTHS AND SPARE REGION
# The hazard channel is held at a low density. It keeps room for the SRAM pin
# escapes and for the spare cells placed there after global placement.
set hazard_channel_left [expr {$core_left + $hazard_width + $halo}]
set hazard_channel_right [expr {$hazard_right_x - $halo}]
set spare_region [list $hazard_channel_left $hazard_bottom $hazard_channel_right $core_top]
create_blockage -region $spare_region -max_density $::env(SPARE_REGION_DENSITY)
odb::dbStringProperty_create $block spare_region $spare_region
create_blockage -soft -region [list $hazard_channel_left [expr {$hazard_bottom - $halo - 4.0}] \
  $hazard_channel_right [expr {$hazard_bottom - $halo}]]
set hold_channel_left [expr {$hold_left_x + $hold_width + $halo}]
set hold_channel_right [expr {$core_right - $hold_width - $halo}]
create_blockage -soft -region [list $hold_channel_left [expr {$hold_top + $halo}] \
  $hold_channel_right [expr {$hold_top + $halo + 4.0}]]

# PINS
# Ingress and control sit on the west edge below the hazard block, because no
# horizontal layer crosses a macro. Releases leave east in the band above the
# hold SRAMs.
set position [place_pin_row [concat in0_valid [port_names in0_data*] in1_valid [port_names in1_data*] in_credit] west 4.0 3]
set position [place_pin_row [concat clk rst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]] west [expr {$position + 1.0}] 3]
set position [place_pin_row [concat cfg_req cfg_write [port_names cfg_addr*] [port_names cfg_wdata*] cfg_ack [port_names cfg_rdata*]] west [expr {$position + 1.0}] 3]
if {$position > $hazard_bottom - $halo} {
  utl::error FLW 113 "west pins reach the hazard block"
}
set release [concat rel_valid [port_names rel_data*] rel_credit]
set release_span [expr {[llength $release] * 3 * $pin_pitch}]
place_pin_row $release east [expr {($hold_top + $halo + $core_top - $release_span) / 2}] 3
