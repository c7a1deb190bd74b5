source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

open_stage $::env(BUILD_DIR)/4_gpl.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

# DESIGN AND TIMING REPAIR
buffer_ports -inputs -outputs

# OUTPUT REGISTERS AT THEIR PINS
# Global placement put the release registers beside the release multiplexer,
# three buffers from their pins, and their gated clock arrives late, so
# rel_data[35] missed its output budget by 34.5 ps at sign-off (run 023)
# while its input had 534 ps to spare. Each output whose port matches a
# pattern of OUTPUT_REGISTER_PORTS gets its register, and the inverter or
# buffer between them, beside its pin, and the input wire is repaired below.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set moved_registers 0
if {[info exists ::env(OUTPUT_REGISTER_PORTS)]} {
  set units [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set matched 0
    foreach pattern $::env(OUTPUT_REGISTER_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set chain {}
    set net [$bterm getNet]
    set register ""
    while {[llength $chain] < 6} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      lappend chain $inst
      if {[string match SDFH* $master]} {
        set register $inst
        break
      }
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$register eq ""} {
      utl::error FLW 143 "[$bterm getName] is not driven by a register through buffers"
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set east [expr {$pin_x > ([$core xMin] + [$core xMax]) / 2}]
    foreach inst $chain step [lsearch -all $chain *] {
      set offset [expr {round((0.5 + 2.0 * $step) * $units)}]
      if {$east} {
        set x [expr {[$core xMax] - $offset - [[$inst getMaster] getWidth]}]
      } else {
        set x [expr {[$core xMin] + $offset}]
      }
      $inst setLocation $x $pin_y
      $inst setPlacementStatus PLACED
    }
    incr moved_registers
  }
  if {$moved_registers == 0} {
    utl::error FLW 144 "OUTPUT_REGISTER_PORTS matches no output"
  }
}
puts "Output registers moved beside their pins: $moved_registers"

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -max_utilization $::env(PLACE_MAX_UTILIZATION)

# LEGALIZATION
# The legalizer treats soft and partial blockages as hard ones, so they are
# removed once global placement has used them.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
optimize_mirroring
connect_supplies
if {[catch {tee -quiet -variable messages {check_placement -verbose}}]} {
  puts $messages
  utl::error FLW 141 "placement is not legal"
}
check_macros
check_constrained

save_stage 5_place

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
puts "Setup WNS (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts "Hold WNS (fast, ideal clock): [format %.1f [sta::worst_slack -min -scene fast]] ps"

# CELLS AND AREA
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 buffers 0 flops 0 scan_flops 0 clock_gates 0 slvt 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
puts "Cells: [dict get $counts cells] (buffers [dict get $counts buffers], flops [dict get $counts flops],\
  scan flops [dict get $counts scan_flops], clock gates [dict get $counts clock_gates], taps and endcaps [dict get $counts taps])"
puts "Area: cells and taps [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
  core [format %.1f $core_area] um2, utilization [format %.1f $utilization] %"
puts "SLVT: [dict get $counts slvt] cells, [format %.1f $slvt_pct] %"
if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
  utl::error FLW 142 "SLVT share [format %.1f $slvt_pct] % is above $::env(SLVT_LIMIT_PCT) %"
}

# STATIC IR DROP
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(MACRO_POWER_MW) $master] / 1000.0}] -corner slow
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $reports/5_place_ir_$net.csv
}

# CONGESTION
# Global routing here only maps congestion. Its guides are not kept.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $reports/5_place_congestion.rpt
puts "Stage 5_place with congestion map took [expr {[clock seconds] - $::stage_start}] s"
