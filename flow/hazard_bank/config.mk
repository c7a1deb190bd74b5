export DESIGN_NAME = hazard_bank
export DESIGN_NICKNAME = hazard_bank
MACROS = fakeregfile_128x64 fakeram_256x128
# The decision stage keeps its own module in the netlist (under the name
# that the slang front end gives it), so that the statistics-record ECO
# finds its inputs and outputs as nets of their own on the routed database.
# The credit select keeps its own, so that the late decision meets only a
# multiplexer.
export SYNTH_KEEP_MODULES = hazard_bank_decide$$hazard_bank.u_pipeline.u_decide \
  hazard_bank_credit_select$$hazard_bank.u_pipeline.u_credit_select

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
# The die is held under 14,300 um2, the outline of 7,159 um2 of cells and
# macros (run 020) at 52%, and taken to 1.51:1, near the specification's
# 1.5:1 (run 020 stood at 1.64:1 with 14,516 um2).
export CORE_WIDTH = 95.3
export CORE_HEIGHT = 144.1
export CORE_MARGIN = 1.08
export UTILIZATION_TARGET = 52
export FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/hazard_bank/floorplan.tcl
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 12.0
export HOLD_SOUTH_GAP = 5.0
export SPARE_REGION_DENSITY = 30
export STRAP_PITCH = 0.992
export PIN_SIDES = in0_* west in1_* west in_credit west rel_* east clk west rst_n west \
  scan_* west test_mode west cfg_* west

# PLACEMENT
export SCAN_CHAINS = 0 clk 1 clk
export PLACE_DENSITY = 0.45
export SPARE_GATES = INVx2 16 INVx4 8 BUFx2 10 NAND2x1 16 NOR2x1 16 AND2x2 10 OR2x2 10 XOR2x1 8 \
  XNOR2x1 8 AOI21x1 10 OAI21x1 10 AOI22x1 8 OAI22x1 8 NAND3x1 6 NOR3x1 6
export SPARE_FLOPS = 4
export SPARE_TIE_FANOUT = 6
# The release registers stand beside their pins (run 023: rel_data[35] at
# -34.5 ps, three buffers from its pin).
export OUTPUT_REGISTER_PORTS = rel_data*

# CLOCK TREE
# Design repair at global route stopped on a heap underflow in the router
# (GRT-0183, run 021) with the tree's double-spacing rule on the clock nets,
# so the clock nets route without it, as at the top.
export CLOCK_NDR = none
# The hazard SRAMs' clock pins hang on one branch of the tree, so that their
# clocks see no skew from separate branches. Their read clocks take buffers
# one stage further up than their write clocks, so the hazard loop from read
# to write gains that stage (run 023: -39.7 ps at the write data, 339 ps to
# spare at the read address).
export SHARED_LEAF_MACROS = fakeregfile_128x64
export SRAM_EARLY_PINS = fakeregfile_128x64 rclk
export SRAM_EARLY_STAGES = 1
# Each chain ends on its flop nearest the scan output (run 023: the top's
# scan_out[6] at -17.3 ps in func mode, 534 ps after the bank's clock pin).
export SCAN_END_NEAR_PORT = 1

# GLOBAL ROUTE
# Nets of more than 32 loads are split before global routing (run 022: 44
# loads at 427 ps of slew after the route).
export GRT_MAX_FANOUT = 32
# With that, an AO21x1 still drove a 40 um net to 353 ps after the route
# (run 023), and design repair ran again on the global route's parasitics.
# In run 027 that repair put two buffers on either side of a hold SRAM, and
# the incremental router stopped on the net between them, which only a
# detour around the SRAM can route (GRT-0183, heap underflow). The routed
# design's slew is repaired in the routed-database ECO stage instead.
export GRT_ROUTED_DESIGN_REPAIR = 0

# ROUTED-DATABASE ECO
# On the route's extraction, setup takes Vt swaps, and the driver of every
# pin over 95% of the slew limit takes the SLVT cell of its own size, so
# that no net is routed again. With drivers resized instead, the stage's
# router found no access point on an untouched flop's scan enable pin while
# the other nets kept their wires (DRT-1231), and with every net routed
# again from its guides it ended with 2 and 8 shorts at a hazard SRAM's pins
# (run 027).
export ROUTE_ECO_EXTRACTED_SIZING = 1
export ROUTE_ECO_SIZING_MOVES = vt_swap
export ROUTE_ECO_HOLD_REPAIR = 0
export ROUTE_ECO_DRC_NETS = 1
export ROUTE_ECO_SLEW_MOVES = vt
export ROUTE_ECO_SLEW_MARGIN = 5
export ROUTE_ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
export ROUTE_ECO_SPLIT_SLEW = 0.9
export ROUTE_ECO_PORT_SKEW_TARGET = 0
export ROUTE_ECO_CLOCK_SLEW_LIMIT = 60
export ROUTE_ECO_RESIZE_AFTER_ROUTE = 0
export ROUTE_ECO_CLOCK_NDR = all
