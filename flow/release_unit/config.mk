export DESIGN_NAME = release_unit
export DESIGN_NICKNAME = release_unit
MACROS =

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export NUM_CORES = 4

# SYNTHESIS
# FSM extraction encoded the crossbar's credit counters afresh, so sign-off's
# register compare found no partner for them (run 022: 85 of 4,031 registers
# differ, 190 without a partner). The top keeps its registers as written.
export SYNTH_ARGS = -noabc -nofsm

# PARTITIONS
# The banks and the merger are read as black boxes, from the abstract and
# the timing views written from their own databases.
PARTITIONS = hazard_bank merger
export VERILOG_FILES := $(filter-out $(PROJECT_ROOT)/rtl/hazard_bank% $(PROJECT_ROOT)/rtl/merger%,$(VERILOG_FILES))
export ADDITIONAL_LEFS = $(foreach partition,$(PARTITIONS),$(PROJECT_ROOT)/build/$(partition)/$(partition).lef)
export ADDITIONAL_LIBS = $(foreach partition,$(PARTITIONS),$(PROJECT_ROOT)/build/$(partition)/$(partition)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach partition,$(PARTITIONS),$(PROJECT_ROOT)/build/$(partition)/$(partition)_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach partition,$(PARTITIONS),$(PROJECT_ROOT)/build/$(partition)/$(partition)_typical.lib)
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),$(PROJECT_ROOT)/build/$(partition)/9_final.gds)

# FLOORPLAN
# The die follows from the partition outlines in their abstracts: the west
# strip, a bank, the channel to the merger, the merger and the egress strip
# across, and the south strip, four banks with their spacing and the north
# strip up.
export CORE_MARGIN = 1.08
export WEST_STRIP = 10.0
export SOUTH_STRIP = 10.0
export NORTH_STRIP = 10.0
export BANK_SPACING = 5.0
export MERGER_CHANNEL = 10.0
# The egress strip holds the output port buffers beside their pins. At 3 um,
# less the core margin and the merger's halo, no row was left there, so the
# buffers stood west of the merger and out_data took 230 ps from the merger's
# pin to the port (run 023, -71.0 ps at global route).
export EGRESS_STRIP = 6.0
partition_size = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(filter %/$(1).lef,$(ADDITIONAL_LEFS)) 2>/dev/null)
sum = $(if $(call partition_size,hazard_bank),$(if $(call partition_size,merger),$(shell awk 'BEGIN {printf "%.3f", $(1)}' 2>/dev/null)))
export CORE_WIDTH = $(call sum,$(WEST_STRIP) + $(word 1,$(call partition_size,hazard_bank)) + $(MERGER_CHANNEL) \
  + $(word 1,$(call partition_size,merger)) + $(EGRESS_STRIP) - 2 * $(CORE_MARGIN))
export CORE_HEIGHT = $(call sum,$(SOUTH_STRIP) + 4 * $(word 2,$(call partition_size,hazard_bank)) + 3 * $(BANK_SPACING) \
  + $(NORTH_STRIP) - 2 * $(CORE_MARGIN))
export MAX_ROUTING_LAYER = M7
export FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/release_unit/floorplan.tcl
export MACRO_HALO = 2.0
export PIN_SIDES = in0_* west in1_* west out_* east clk south rst_n south scan_* south \
  test_mode south pclk north presetn north p* north

# POWER GRID
# M6 and M7 carry straps and via stacks down to the partitions' M5 straps,
# and M8 and M9 are the top's own grid (layer, width, pitch).
export UPPER_STRAPS = M6 0.288 10.8 M7 0.544 10.8 M8 1.6 10.8 M9 1.6 10.8
export LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3

# PORT BUFFERS
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L

# STATIC IR DROP
# Bumps of both rails alternate along columns 50 um apart, with a pair over
# each hot spot: the hazard block of every bank and each pair of merger SRAMs
# (centres from the partitions' floorplans), and one more pair over the
# clock entry and reset stage in the south-west corner, where VSS read 2.04%
# (run 020, at 7.2 um, 25.4 um), and two over the middle of the west strip,
# where VDD read 2.65% at a clock wire buffer (run 023, at 7.2 um, 237.9 um,
# with 4,524 pins over 2% between 180 um and 290 um), and one beside the
# merger's west edge, where a clock buffer then read 2.03% (run 024). With
# the upper pair of the strip alone, 31 pins between 180 um and 210 um still
# read up to 2.19% (run 024). This bump map is an assumption until chip
# integration confirms it.
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0
export BUMP_PAIR_OFFSET = 12.0
export HOT_SPOTS = hazard_bank 15.44 111.6 merger 30.7 17.9 merger 30.7 229.3 die 5.0 25.0 die 5.0 190.0 die 5.0 235.0 die 112.0 235.0
export MACRO_POWER_MW = hazard_bank 35.0 merger 24.0
export IR_LIMIT_PCT = 2.0

# PLACEMENT
export SCAN_CHAINS = 10 clk 11 pclk
# The tracker state region ends this far below the merger, whose bank 0 and
# bank 1 release pins face the column there (um).
export TRACKER_REGION_GAP = 20.0
# The core reset synchronizer's first row and site (from the core's
# south-west corner), beside the rst_n pin.
export RESET_SYNC_FIRST_ROW = 4
export RESET_SYNC_SITE = 20
# The partitions count into the utilization that bounds timing repair, so
# the bound is set for the top's share of the free area.
export PLACE_DENSITY = 0.70
export PLACE_MAX_UTILIZATION = 95
# The west strip is 10 um wide. With a free site beside every cell the top
# placed at -508.3 ps, and at -337.5 ps without (run 020, before the
# tracker region).
export CELL_PAD_SITES = 0

# CLOCK TREE
# Each partition's clock pin gets a repeater chain of its own from the port,
# early pins are held back to the latest, and a chain ahead of the top's own
# tree holds its flops back by the partitions' inner insertion (in steps of
# about TRUNK_BALANCE_STEP ps).
export PARTITION_TRUNK = 1
export TRUNK_BALANCE_STEP = 20
# The top's leaves are balanced to the partitions' flops as well. On the
# placement of trial 023 F the top's flops read 510 to 596 ps after the tree
# with it, against 457 to 610 ps without, and setup -21.8 ps against -49.1 ps.
export LEAF_BALANCE = 1
# The trunk and the top's own tree run on M6 and M7, at about 12 ohm/um
# against 19 on M5, so the repeaters stand 120 um apart. Routed on M4 and
# M5, the top's flops were clocked 865 to 1035 ps after the port.
export CLOCK_WIRE_LAYER = M7
export CLOCK_MIN_LAYER = M6
export TRUNK_SEGMENT = 120

# GLOBAL AND DETAILED ROUTE
# The west strip carries the ingress, tracker and crossbar and all records to
# the banks' west pins, and its first global route was still overflowing
# after 15 of 30 congestion passes, at about 100 s a pass (run 015), so the
# top takes 10 passes. With the tracker state out of the strip the global
# route left 10 congested edges (run 020), 431 with the partitions at their
# outline goals (run 021) and 73 over the merger (run 022).
export GRT_CONGESTION_ITERATIONS = 10
# The router kept lifting the clock nets' double-spacing rule one net at a
# time and starting its passes again (GRT-0273, run 015). Without the rule on
# any clock net the route of the same database ended in 25 minutes (run 018).
export CLOCK_NDR = none
# The top read -20.8 ps after the tree and -190.6 ps after global routing
# (run 022), on the enable of the tracker's 82 read gate copies, which one
# inverter drove across the tracker region through a 249 ps stage. Its long
# nets (the configuration write data to all five partitions, over 530 um)
# passed design repair on placement parasitics and missed the slew limit at
# 119 pins after the route. Both repairs now also run on the global route's
# parasitics, before the design is routed again from scratch.
export GRT_SETUP_REPAIR = 1
export GRT_ROUTED_DESIGN_REPAIR = 1
# Repair met setup on the first route, and the same database routed again
# from scratch read -84.2 ps (run 029), so only the repaired nets are routed
# again.
export GRT_INCREMENTAL_REPAIR = 1
# Two iterations left 2,249 violations (run 022), so the route goes on.
export ROUTE_ITERATIONS = 20

# ROUTED-DATABASE ECO
# The logic between the core reset synchronizer and its registered copies is
# moved beside the copy nearest the synchronizer, and the routed design is
# repaired again on the placement estimate (run 024), after cells are resized
# on the route's extraction, and hold is repaired against the partitions'
# final views (run 025).
export ROUTE_ECO_RESET_ANCHOR = u_reset_core.u_stage2
export ROUTE_ECO_RESET_COPIES = u_reset_core_copy_*
export ROUTE_ECO_EXTRACTED_SIZING = 1
export ROUTE_ECO_SIZING_MOVES = sizeup,vt_swap
export ROUTE_ECO_HOLD_REPAIR = 1
export ROUTE_ECO_HOLD_MARGIN = 0
export ROUTE_ECO_DRC_NETS = 1
export ROUTE_ECO_SLEW_MOVES = sizeup
export ROUTE_ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
export ROUTE_ECO_SPLIT_SLEW = 0.9
export ROUTE_ECO_PORT_SKEW_TARGET = 0
export ROUTE_ECO_CLOCK_SLEW_LIMIT = 50
# After the stage's own route, its extraction takes Vt swaps against the SDC
# read on it (run 028: in1_data[87] to the head channel register at -8.4 ps,
# through an INVx1 and an AND3x1 of 115 and 95 ps on long wires).
export ROUTE_ECO_RESIZE_AFTER_ROUTE = 1
export ROUTE_ECO_CLOCK_NDR = all
