source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

open_stage $::env(BUILD_DIR)/5_place.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the flops, which costs hold buffers on every SRAM input. Their clock pins
# leave the tree here and join a register leaf once it is built. Each SRAM
# keeps the flops of its own clock net as candidates for that leaf.
set detached {}
if {[info exists ::env(SRAM_CLOCK_PINS)]} {
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    foreach {kind pin} $::env(SRAM_CLOCK_PINS) {
      if {$kind ne $master} {
        continue
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      set flops {}
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if {[string match SDFH* [[$sink_inst getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
          lappend flops $sink_inst
        }
      }
      if {[llength $flops] == 0} {
        utl::error FLW 161 "[$inst getName]/$pin shares its clock net with no scan flop"
      }
      $iterm disconnect
      lappend detached [list $inst $pin $flops]
    }
  }
}
puts "SRAM clock pins detached: [llength $detached]"

# SPARE FLOPS
# The spare flops are no sinks of the tree. As sinks, one of them hung on a
# branch net 20 um from its buffer and read 61 ps of clock slew at TT against
# 60 ps (run 023). Each joins the nearest leaf once the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_flop_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    lappend spare_flops $inst
  }
}
puts "Spare flops detached: [llength $spare_flops]"

# CLOCK GATE CLONES
# A gate that drives a large group becomes one sink near the root of the
# tree, with a subtree of its own below it, so its clock arrived 300 ps ahead
# of the flops that launch its enable (run 014, in0_valid to the ingress
# gates at -228 ps). Each gate is copied for every group of at most
# GATE_GROUP_SIZE of its flops within CTS_CLUSTER_DIAMETER, split by
# location, so that each copy is a sink beside its own flops. The copies take
# a stronger cell, since each drives its group without a buffer.
proc split_by_location {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

set gate_master [[ord::get_db] findMaster $::env(GATE_CLONE_MASTER)]
set gate_span [expr {$::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
set gates_split 0
set gate_clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  $gate swapMaster $gate_master
  set groups [split_by_location $sinks $::env(GATE_GROUP_SIZE) $gate_span]
  if {[llength $groups] == 1} {
    continue
  }
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    if {$index == 0} {
      $gate setLocation {*}$location
    } else {
      set clone [odb::dbInst_create $block $gate_master [$gate getName]_$index]
      set clone_net [odb::dbNet_create $block [$gated_net getName]_$index]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation {*}$location
      $clone setPlacementStatus PLACED
      incr gate_clones
    }
    incr index
  }
  incr gates_split
}
puts "Clock gates: $gates_split split into groups, $gate_clones copies added"

# PARTITION TRUNK
# At the top, the partitions' clock pins leave the clock net before the tree
# is built, and each gets a chain of repeaters of its own from the clock
# port after it. Balanced by the tree builder from the views, the top's
# flops arrived 540 ps after the partition pins. Given the pins as a net of
# their own (-clk_nets), the builder skipped that net and left 204 gated
# flops without a clock.
proc new_buffer {name input_net output_net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set trunk [expr {[info exists ::env(PARTITION_TRUNK)] && $::env(PARTITION_TRUNK)}]
set partition_pins {}
if {$trunk} {
  set port_net [[$block findBTerm clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
    }
  }
  foreach iterm $partition_pins {
    $iterm disconnect
  }
  puts "Partition trunk: [llength $partition_pins] partition clock pins detached"
}

# CLOCK TREE
# Clock wires are estimated on M5, which the tree is routed on, instead of the
# platform's average of the lower layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -no_insertion_delay \
  -repair_clock_nets

# GATED GROUPS
# The tree builder puts a root buffer and a branch level below every gate,
# even over a dozen flops, so a gate's clock pin stood about 70 ps ahead of
# its flops and its enable lost that time (run 014, bank input buffer). Those
# buffers and their dummy loads are taken out, and each gate drives its group
# directly. The tree is built without insertion delays for the same reason,
# so that no delay buffers stand in for the removed levels.
proc gated_cells {net buffers_name loads_name} {
  upvar $buffers_name buffers $loads_name loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend loads $inst
    } elseif {[string match clkbuf* [$inst getName]]} {
      lappend buffers $inst
      gated_cells [[$inst getFirstOutput] getNet] buffers loads
    }
  }
}
set gated_buffers {}
set gated_loads {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    gated_cells [[$gate findITerm GCLK] getNet] gated_buffers gated_loads
  }
}
foreach load $gated_loads {
  odb::dbInst_destroy $load
}

# Buffers below a gate inside a generate loop carry its index in brackets,
# which remove_buffers reads as a pattern: 621 of the bank's 861 were not
# found and stayed, so those gated flops were clocked about 90 ps after the
# others (run 019). Each buffer takes a plain name first.
set plain_names {}
foreach buffer $gated_buffers {
  $buffer rename gated_group_buffer_[llength $plain_names]
  lappend plain_names [$buffer getName]
}
if {[llength $plain_names] > 0} {
  remove_buffers {*}$plain_names
}
foreach name $plain_names {
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 164 "gated group buffer $name was not removed"
  }
}
puts "Gated groups: [llength $gated_buffers] buffers and [llength $gated_loads] dummy loads removed"

# SPARE FLOPS ON LEAVES
proc nearest_leaf {flops x y} {
  set best ""
  set best_distance inf
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  return [[$best findITerm CLK] getNet]
}

# A leaf here is a net driven by a leaf buffer of the tree, never by a gate.
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_flop_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  if {[string match clkbuf_leaf* [[$driver getInst] getName]]} {
    lappend leaf_flops $inst
  }
}
foreach spare $spare_flops {
  if {[llength $leaf_flops] == 0} {
    utl::error FLW 165 "no leaf of the tree for [$spare getName]"
  }
  lassign [$spare getLocation] x y
  set leaf [nearest_leaf $leaf_flops $x $y]
  [$spare findITerm CLK] connect $leaf
  puts "Spare flop [$spare getName] on [$leaf getName]"
}

# TRUNK REPEATERS
# One repeater every TRUNK_SEGMENT um on the straight line from the port to
# each partition's clock pin. The top's own tree stays on the port net
# behind its root buffers, where a chain is added later.
if {$trunk} {
  set units [$block getDbUnitsPerMicron]
  set core_roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend core_roots $iterm
    }
  }
  set port_box [[$block findBTerm clk] getBBox]
  set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set start_y [expr {[$port_box yMax] + 2 * $units}]
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set end_x [expr {[$box xMin] - 2 * $units}]
    set end_y [$box yMin]
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set stages [expr {max(1, int(ceil(double($distance) / ($::env(TRUNK_SEGMENT) * $units))))}]
    set feed $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / $stages}]
      set location [list [expr {round($start_x + ($end_x - $start_x) * $fraction)}] [expr {round($start_y + ($end_y - $start_y) * $fraction)}]]
      set net [new_clock_net clock_trunk_net_${name}_$stage]
      new_buffer clock_trunk_${name}_$stage $feed $net $location
      set feed $net
    }
    $iterm connect $feed
    puts "Partition trunk to $name: $stages repeaters over [format %.0f [expr {double($distance) / $units}]] um"
  }
}

# SRAMS ON REGISTER LEAVES
# Each SRAM gets a clock buffer of its own beside its clock pins, driven from
# the register leaf nearest its group. Hung on a leaf directly, four SRAMs
# loaded one leaf with 145 fF and their pins saw 460 ps of slew. The masters
# named in SHARED_LEAF_MACROS form one group, so that their read and write
# clocks see no skew between them. Every other SRAM is a group of its own.
proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set shared {}
if {[info exists ::env(SHARED_LEAF_MACROS)]} {
  set shared $::env(SHARED_LEAF_MACROS)
}

# The pins named in SRAM_EARLY_PINS form groups of their own, whose buffers
# take a net SRAM_EARLY_STAGES further up the tree. The bank's hazard loop
# starts at the read clock and ends at the write clock of the same SRAMs, with
# 339 ps to spare on the read address (run 023), so an earlier read clock
# gives the loop that time and costs no hold on the write pins.
set early_pins {}
if {[info exists ::env(SRAM_EARLY_PINS)]} {
  set early_pins $::env(SRAM_EARLY_PINS)
}
set groups [dict create]
set group_stages [dict create]
foreach entry $detached {
  lassign $entry inst pin flops
  set master [[$inst getMaster] getName]
  set group [expr {$master in $shared ? "shared" : [$inst getName]}]
  set stages $::env(SRAM_CLOCK_STAGES)
  foreach {kind early_pin} $early_pins {
    if {$kind eq $master && $early_pin eq $pin} {
      append group _early
      incr stages $::env(SRAM_EARLY_STAGES)
    }
  }
  dict lappend groups $group $entry
  dict set group_stages $group $stages
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
dict for {group entries} $groups {
  set sum_x 0
  set sum_y 0
  set candidates {}
  set pins_of [dict create]
  foreach entry $entries {
    lassign $entry inst pin flops
    lassign [pin_center $inst $pin] x y
    incr sum_x $x
    incr sum_y $y
    set candidates [concat $candidates $flops]
    dict lappend pins_of $inst $pin
  }
  # Flops on a leaf of the tree come first, so that the stages below count
  # from a leaf. An SRAM behind a clock gate has only gated flops beside it.
  set on_leaves {}
  foreach flop [lsort -unique $candidates] {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_leaf* [[$driver getInst] getName]]} {
      lappend on_leaves $flop
    }
  }
  if {[llength $on_leaves] == 0} {
    set on_leaves [lsort -unique $candidates]
  }
  set leaf [nearest_leaf $on_leaves [expr {$sum_x / [llength $entries]}] \
    [expr {$sum_y / [llength $entries]}]]

  # The SRAM buffers take a net SRAM_CLOCK_STAGES tree stages above the leaf,
  # because an SRAM buffer with its two clock pins takes about twice as long
  # as a leaf buffer.
  for {set stage 0} {$stage < [dict get $group_stages $group]} {incr stage} {
    set driver_pin [$leaf getFirstOutput]
    if {$driver_pin eq "NULL" || [[[$driver_pin getInst] getMaster] getName] ne [lindex $::env(CTS_BUF_LIST) end]} {
      break
    }
    set leaf_driver [$driver_pin getInst]
    foreach iterm [$leaf_driver getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set leaf [$iterm getNet]
      }
    }
  }
  dict for {inst pins} $pins_of {
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $leaf
      } else {
        $iterm connect $sram_net
      }
    }
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
      [$inst findITerm $pin] connect $sram_net
      lassign [pin_center $inst $pin] x y
      incr pin_x $x
      incr pin_y $y
    }
    $buffer setLocation [expr {$pin_x / [llength $pins]}] [expr {$pin_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "SRAM clock group $group: [llength $entries] clock pins behind [dict size $pins_of] buffers on [$leaf getName],\
    [dict get $group_stages $group] stages above the leaf"
}

# SCAN CHAINS
# Stitched once the tree is built, so that the flops of each leaf follow one
# another and only the steps between leaves need hold buffers.
stitch_scan_chains

# The scan ports lost their port buffers with the placeholder nets, so each
# gets a buffer of its own beside its pin. Their names carry no brackets,
# which the SPEF would read as a bus bit (run 018).
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
foreach {index clock} $::env(SCAN_CHAINS) {
  foreach name [list scan_in\[$index\] scan_out\[$index\]] {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set plain [string map {[ _ ] {}} $name]
    set inner_net [odb::dbNet_create $block ${plain}_buffered]
    set buffer [odb::dbInst_create $block $port_buffer scan_port_buffer_$plain]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      $bterm disconnect
      $bterm connect $inner_net
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
}
connect_supplies

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that every clock is
# propagated from here on.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_clock_nets

# GATE BALANCE
# A gate is a sink of the tree like a flop, so its flops arrived one gate
# delay after the free flops: 233 ps against up to 346 ps in the bank (run
# 020). Each gate whose flops arrive late moves its clock pin up the tree,
# one buffer level at a time, while that brings its flops nearer the free
# flops' median.
proc clock_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc gate_flop_arrival {gate} {
  set sum 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [clock_arrival $inst CLK]}]
      incr count
    }
  }
  return [expr {$count == 0 ? "" : $sum / $count}]
}

proc parent_clock_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [concat $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF)]} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  return [list [$input getNet] [$driver getInst]]
}

set free_arrivals {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[string match SDFH* $master]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend free_arrivals [clock_arrival $inst CLK]
    }
  }
}
set free_median [lindex [lsort -real $free_arrivals] [expr {[llength $free_arrivals] / 2}]]
# Each round reads every arrival first and moves the gates after, so that
# the timer updates once a round.
set lifted 0
for {set round 0} {$round < $::env(GATE_BALANCE_ROUNDS)} {incr round} {
  set moves {}
  foreach gate $gates {
    set late [gate_flop_arrival $gate]
    if {$late eq ""} {
      continue
    }
    set late [expr {$late - $free_median}]
    set clock_pin [$gate findITerm CLK]
    set parent [parent_clock_net [$clock_pin getNet]]
    if {$parent eq ""} {
      continue
    }
    lassign $parent parent_net parent_buffer
    set gain [expr {[clock_arrival $gate CLK] - [clock_arrival $parent_buffer A]}]
    if {abs($late - $gain) < abs($late)} {
      lappend moves $clock_pin $parent_net
    }
  }
  foreach {clock_pin parent_net} $moves {
    $clock_pin disconnect
    $clock_pin connect $parent_net
  }
  incr lifted [expr {[llength $moves] / 2}]
  estimate_parasitics -placement
  if {[llength $moves] == 0} {
    break
  }
}
set gated_arrivals [lmap gate $gates {gate_flop_arrival $gate}]
set gated_arrivals [lsort -real [lsearch -all -inline -not $gated_arrivals {}]]
puts "Gate balance: free flops median [format %.1f $free_median] ps, $lifted gate moves,\
  gated flops [format %.1f [lindex $gated_arrivals 0]] to [format %.1f [lindex $gated_arrivals end]] ps"

# A moved gate hangs on a net that spans a whole branch, and once routed such
# a net gave its gate 270 ps at FF from its input slew (run 021, bank global
# route). The clock nets are repaired again with the gates in place.
repair_clock_nets
estimate_parasitics -placement

# PARTITION BALANCE
# The chain ahead of the top's own tree grows one buffer at a time until the
# top's flops arrive with the partitions' flops: the arrival at each
# partition's clock pin plus the inner insertion that its slow view gives.
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
}

if {$trunk} {
  set inner [dict create]
  foreach file $::env(SLOW_LIB_FILES) {
    if {![regexp {/([a-z_]+)_slow\.lib$} $file -> master]} {
      continue
    }
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
      utl::error FLW 163 "$file gives no clock tree path for clk"
    }
    dict set inner $master $delay
  }
  # Each early pin is first held back by buffers of its own to the latest.
  set latest 0.0
  foreach inst [macro_instances] {
    set latest [expr {max($latest, [get_property [get_pins [$inst getName]/clk] arrival_max_rise])}]
  }
  foreach inst [macro_instances] {
    set pin [get_pins [$inst getName]/clk]
    set iterm [$inst findITerm clk]
    set added 0
    while {[get_property $pin arrival_max_rise] < $latest - $::env(TRUNK_BALANCE_STEP) / 2.0 && $added < 40} {
      set pin_net [odb::dbNet_create $block clock_pin_delay_net_[$inst getName]_$added]
      $pin_net setSigType CLOCK
      set feed [$iterm getNet]
      $iterm disconnect
      $iterm connect $pin_net
      set box [$iterm getBBox]
      new_buffer clock_pin_delay_[$inst getName]_$added $feed $pin_net [list [expr {[$box xMin] - 3000}] [$box yMin]]
      incr added
      estimate_parasitics -placement
    }
    puts "Partition [$inst getName]: $added delay buffers ahead of its clock pin"
  }

  set partition_sum 0.0
  set partition_count 0
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr {[get_property $pin arrival_max_rise] + [dict get $inner $master]}]
    puts "Partition [$inst getName]: clock pin [format %.1f [get_property $pin arrival_max_rise]] ps, flops about [format %.1f $arrival] ps"
    set partition_sum [expr {$partition_sum + $arrival}]
    incr partition_count
  }
  set target [expr {$partition_sum / $partition_count}]
  set core_pins {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set pin [get_pins [$inst getName]/CLK]
      foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk"} {
          lappend core_pins $pin
        }
      }
    }
  }
  # Each root buffer of the top's tree gets a chain of its own beside it, so
  # that no chain buffer drives a wire across the die.
  set chain 0
  while {[mean_arrival $core_pins] < $target - $::env(TRUNK_BALANCE_STEP) / 2.0 && $chain < 40} {
    foreach iterm $core_roots index [lsearch -all $core_roots *] {
      set feed [$iterm getNet]
      set chain_net [new_clock_net clock_core_delay_net_${index}_$chain]
      $iterm disconnect
      $iterm connect $chain_net
      new_buffer clock_core_delay_${index}_$chain $feed $chain_net [[$iterm getInst] getLocation]
    }
    incr chain
    estimate_parasitics -placement
  }
  puts "Partition balance: median [format %.1f [mean_arrival $core_pins]] ps at the top's flops against [format %.1f $target] ps, $chain delay buffers on each of [llength $core_roots] roots"
}

# LEAF BALANCE
# The chain above sets the median of the top's flops, but its leaves spread
# over 457 to 610 ps (run 023, trial F), the tracker and register flops
# earliest. Each leaf whose flops arrive more than one and a half balance
# steps ahead of the partitions' flops is held back by a buffer ahead of its
# leaf buffer, in up to four rounds. Gated flops count with their leaf.
proc leaf_flop_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    } elseif {[string match ICG* $master]} {
      set pins [concat $pins [leaf_flop_pins [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $pins
}

if {$trunk && [info exists ::env(LEAF_BALANCE)] && $::env(LEAF_BALANCE)} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
      set pins [leaf_flop_pins [[$inst findITerm Y] getNet]]
      if {[llength $pins] > 0} {
        lappend leaves [list $inst $pins]
      }
    }
  }
  set held 0
  for {set round 0} {$round < 4} {incr round} {
    set moves 0
    foreach leaf $leaves {
      lassign $leaf inst pins
      if {[mean_arrival $pins] < $target - 1.5 * $::env(TRUNK_BALANCE_STEP)} {
        set input [$inst findITerm A]
        set feed [$input getNet]
        set net [new_clock_net leaf_delay_net_[$inst getName]_$round]
        $input disconnect
        $input connect $net
        new_buffer leaf_delay_[$inst getName]_$round $feed $net [$inst getLocation]
        incr moves
      }
    }
    incr held $moves
    estimate_parasitics -placement
    if {$moves == 0} {
      break
    }
  }
  set leaf_pins {}
  foreach leaf $leaves {
    set leaf_pins [concat $leaf_pins [lindex $leaf 1]]
  }
  set arrivals [lsort -real [lmap pin $leaf_pins {get_property $pin arrival_max_rise}]]
  puts "Leaf balance: $held delay buffers on [llength $leaves] leaves, top flops [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps"
}

# DESIGN REPAIR
# Scan enable and test mode were constants up to placement. Free now, their
# nets reach every flop and need their buffer trees.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement
tee -quiet -file $reports/6_cts_skew.rpt {report_clock_skew -setup}
tee -quiet -append -file $reports/6_cts_skew.rpt {report_clock_skew -hold}

puts "Setup WNS before repair (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Hold WNS before repair (fast): [format %.1f [sta::worst_slack -min -scene fast]] ps"

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -max_utilization $::env(PLACE_MAX_UTILIZATION)
repair_hold
detailed_placement
connect_supplies
if {[catch {tee -quiet -variable messages {check_placement -verbose}}]} {
  puts $messages
  utl::error FLW 162 "placement after the clock tree is not legal"
}
check_constrained

save_stage 6_cts

# REPORTS
estimate_parasitics -placement
tee -quiet -file $reports/6_cts_setup.rpt {report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded}
tee -quiet -file $reports/6_cts_hold.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded}
tee -quiet -file $reports/6_cts_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "Setup WNS (slow): [format %.1f [sta::worst_slack -max -scene slow]] ps"
puts "Setup TNS (slow): [format %.1f [sta::total_negative_slack -max -scene slow]] ps"
puts "Hold WNS (slow): [format %.1f [sta::worst_slack -min -scene slow]] ps"
puts "Hold WNS (fast): [format %.1f [sta::worst_slack -min -scene fast]] ps"
report_design_area
