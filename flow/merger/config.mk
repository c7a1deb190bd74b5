export DESIGN_NAME = merger
export DESIGN_NICKNAME = merger
MACROS = fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
# The die is held under 11,450 um2, the outline of 5,832 um2 of cells and
# macros (run 020) at 54%. A taller and narrower strip of the same area
# (32.6 um by 325 um) placed with 21% more wire and overflowed M3 and M5 on
# the placement's congestion map, where this one had none (run 021).
export CORE_WIDTH = 44.0
export CORE_HEIGHT = 245.0
export CORE_MARGIN = 1.08
export UTILIZATION_TARGET = 54
export FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/merger/floorplan.tcl
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 12.0
export PIN_SIDES = rel* west out_* east clk west rst_n west scan_* west \
  test_mode west cfg_* west
export EGRESS_PIN_STEP = 8

# PLACEMENT
export SCAN_CHAINS = 0 clk 1 clk
# Padding and a density of 0.52 spread the cells over the whole strip, and the
# first detailed-route iteration left 22,486 violations against 17,265
# (run 020), so the merger keeps its run 019 placement. Padding of one site
# alone, with the tree of run 022, left 17 overflowing edges and -103.1 ps
# at global route against none and -9.2 ps without it (run 022).
export PLACE_DENSITY = 0.60
export CELL_PAD_SITES = 0

# CLOCK TREE
# The gated-clock leaves lose the tree's double-spacing rule before global
# routing, as the routed-database ECO stage once took it off them. With the
# rule the detailed route stood at 43 violations after fourteen iterations
# and 2 h 43 min on eight threads, 41 of them at flop pins on those leaves
# (runs 024 and 025), and without it the ECO stage's route of the whole
# level ended clean (run 026).
export CLOCK_NDR = branches

# ROUTING
# The first detailed route left 16,371 violations after its first pass, most
# of them on M2 and M3 (eolKeepOut, shorts and spacing), where global routing
# had seen no overflow. Global placement spreads for routability, and global
# routing derates the lower layers more, so that its guides match what the
# detailed router can use.
export GPL_ROUTABILITY = 1
export GRT_LAYER_ADJUSTMENTS = M2 0.35 M3 0.30 M4 0.25 M5 0.20

# DETAILED ROUTE
# At the outline of its utilization target, with the leaves' double-spacing
# rule, the route fell from 31,726
# violations after the first iteration to 43 after the twelfth, and stayed
# there, while the fifteenth iteration, on stubborn tiles, grew past 32 GB on
# eight threads (run 023) and by about 9 GB for each tenth of its tiles on
# twelve (run 024). The last iteration is numbered here, so the route stops
# after fourteen.
export ROUTE_ITERATIONS = 13

# ROUTED-DATABASE ECO
# On the route's extraction setup reads -79.5 ps against -9.2 ps at global
# route, and Vt swaps alone take it to +0.3 ps (run 025). Slew at 92 pins of
# four nets is over the limit there: the clock gate enable takes a stronger
# AND2, and the buffer nets of 62 to 75 loads, which a stronger driver does
# not mend (393 to 383 ps against 320 ps, run 026), are split behind new
# buffers where they read over 90% of the limit. The leaf that clocks three
# port registers 45.3 ps before their mean (limit 44.45 ps) takes a smaller
# buffer. The stage finds the port registers as sign-off does (the ends and
# starts of timed paths at the data ports in the func mode, 1,101), and its
# timing reads them within 1.5 ps of sign-off's, so every leaf with one over
# 41 ps takes the strongest smaller size that brings it under, with the slew
# at its pins within 60 ps at SS (the clock limit is 60 ps at TT). This is
# done on the stage's own route again, whose leaf wires differ (run 026).
# Where the stage changes nets, its detailed router routes the whole level
# again, and the new route's extraction takes Vt swaps again
# (ROUTE_ECO_RESIZE_AFTER_ROUTE): the route of run 026 read -12.2 ps at the
# final stage against +0.6 ps on the old route's extraction. The leaves
# reach this stage without the double-spacing rule, so it finds none to
# take off (ROUTE_ECO_CLOCK_NDR).
export ROUTE_ECO_EXTRACTED_SIZING = 1
export ROUTE_ECO_SIZING_MOVES = vt_swap
export ROUTE_ECO_HOLD_REPAIR = 0
export ROUTE_ECO_DRC_NETS = 1
export ROUTE_ECO_SLEW_MOVES = sizeup split
export ROUTE_ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
export ROUTE_ECO_SPLIT_SLEW = 0.9
export ROUTE_ECO_PORT_SKEW_TARGET = 41
export ROUTE_ECO_CLOCK_SLEW_LIMIT = 60
export ROUTE_ECO_RESIZE_AFTER_ROUTE = 1
export ROUTE_ECO_CLOCK_NDR = branches
