set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set pin_pitch [expr {double([[[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)] getPitch]) / $units}]

# BUFFER SRAMS
# One lane at each end of the strip, against the east edge, its low and high
# halves facing each other across a channel that opens towards the middle.
# The middle stays free for the merge logic and the egress register.
set buffer [instances_of fakeregfile_128x64]
if {[llength $buffer] != 4} {
  utl::error FLW 121 "expected 4 buffer SRAMs, found [llength $buffer]"
}
lassign [size_of [lindex $buffer 0]] sram_width sram_height
set height [expr {$core_top - $core_bottom}]
set left_x [expr {$core_right - 2 * $sram_width - $channel}]
set right_x [expr {$core_right - $sram_width}]
set south_top [expr {$core_bottom + $sram_height}]
set north_bottom [expr {$core_top - $sram_height}]
foreach {high low} $buffer y [list $core_bottom $north_bottom] {
  place_macro_at $low $left_x $y MY
  place_macro_at $high $right_x $y R0
}

# CHANNEL MOUTHS
set channel_left [expr {$left_x + $sram_width + $halo}]
set channel_right [expr {$right_x - $halo}]
create_blockage -soft -region [list $channel_left [expr {$south_top + $halo}] $channel_right [expr {$south_top + $halo + 4.0}]]
create_blockage -soft -region [list $channel_left [expr {$north_bottom - $halo - 4.0}] $channel_right [expr {$north_bottom - $halo}]]

# PINS
# Each bank's releases enter the west edge in the quarter of the strip that
# faces the bank column, bank 0 in the south. The egress bus leaves east in
# the middle.
proc centred_start {count centre} {
  global pin_pitch
  return [expr {$centre - $count * 3 * $pin_pitch / 2}]
}
foreach bank {0 1 2 3} {
  set pins [concat rel${bank}_valid [port_names rel${bank}_data*] rel${bank}_credit]
  place_pin_row $pins west [centred_start [llength $pins] [expr {$core_bottom + ($bank + 0.5) * $height / 4}]] 3
}
set control [concat clk rst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*] \
  cfg_req cfg_write [port_names cfg_addr*] [port_names cfg_wdata*] cfg_ack [port_names cfg_rdata*]]
place_pin_row $control west [centred_start [llength $control] [expr {$core_bottom + $height / 2}]] 3

# At every third track the 258 egress pins took 37 um, and the top's egress
# buffers between them and the die edge overflowed global routing there
# (run 018). They now take every EGRESS_PIN_STEP-th track, and the top lines
# its own egress pins up with them.
set egress [concat out_valid [port_names out_keep*] [port_names out_data*] out_ready]
set step $::env(EGRESS_PIN_STEP)
set start [expr {$core_bottom + $height / 2 - [llength $egress] * $step * $pin_pitch / 2}]
if {$start < $south_top + $halo} {
  utl::error FLW 123 "egress pins reach the south buffer SRAMs"
}
set position [place_pin_row $egress east $start $step]
if {$position > $north_bottom - $halo} {
  utl::error FLW 122 "egress pins reach the north buffer SRAMs"
}
