PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

# PLATFORM AND TOOLS
export PLATFORM = asap7
export NUM_CORES = 6
export BUILD_DIR = $(PROJECT_ROOT)/build/$(DESIGN_NAME)
export DESIGN_LIST ?= $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json

# SYNTHESIS
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/models/%,$(shell $(PYTHON_EXE) $(PROJECT_ROOT)/flow/scripts/design_files.py $(DESIGN_LIST) $(PROJECT_ROOT)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)/func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# The platform sets DONT_USE_CELLS after this file is read, so the flow passes
# SYNTH_DONT_USE on make's command line. DFFHQx4 has no scan twin, and SLVT
# is left to timing repair.
export PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
export PNR_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4_ASAP7*
export SYNTH_DONT_USE = $(PNR_DONT_USE) *_ASAP7_75t_SL

# MACROS
MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(macro).lib)
# The SRAMs have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The SRAMs have a typical view only, so it serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export TAP_DISTANCE = 25
export UTILIZATION_BAND = 6
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx2

# POWER GRID
export STRAP_WIDTH = 0.12
export STRAP_SPACING = 0.072
export STRAP_PITCH = 2.976
export STRAP_OFFSET = 1.5
export MACRO_POWER_MW = fakeregfile_128x64 3.0 fakeram_256x128 5.0
# Length of the supply pin pieces in a partition's abstract and in the top's
# drop analysis (um).
export PIN_PIECE = 10.0

# PLACEMENT
# One free site each side of every cell. Without it the bank's detailed
# route stalled on its last 25 violations, spacing on M2 and M3 beside cell
# pins (run 019).
export CELL_PAD_SITES = 1
export SETUP_SLACK_MARGIN = 0
export SLVT_LIMIT_PCT = 32
export PLACE_MAX_UTILIZATION = 70
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Nets that met the slew limit on the global route's estimate reached 387 ps
# against 320 ps once routed (run 019, the bank's 108-pin decode nets), so
# design repair keeps this margin (%).
export REPAIR_SLEW_MARGIN = 20
# Design repair before global routing reads placement parasitics, and a net of
# 55 loads that it passed routed to 414 ps in the bank (run 022,
# sign-off), so it keeps a wider margin (%).
export GRT_REPAIR_SLEW_MARGIN = 40

# CLOCK TREE
# The tree is estimated and routed on M4 and M5. SRAM clock pins join a
# register leaf after the tree is built.
export CLOCK_WIRE_LAYER = M5
export CLOCK_MIN_LAYER = M4
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
# A leaf of 18 flops over 60 um was routed on M2 and M3, 120 um long with
# 4.6 kOhm, and its clock pins saw 170 ps of slew at TT against 60.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export GATE_GROUP_SIZE = 12
export GATE_CLONE_MASTER = ICGx3_ASAP7_75t_L
# Gates stay where the tree builder put them. Moved up the tree, they loaded
# the upper nets: in run 021 one round left clkbuf_3_2_0_clk of the merger
# with 129 loads and 248 ps of slew (its flops at 204 to 545 ps), the top's
# flops at 800 to 1,600 ps behind a branch net of 76 loads, and the routed
# bank with one gate's flops at 462 ps against 232 ps for the free flops.
export GATE_BALANCE_ROUNDS = 0
# SRAM clock buffers one stage above the leaf. Two stages above it clocked
# the bank's hazard SRAMs 88 ps ahead of the flops that feed their write data
# (-159.6 ps after the tree), one stage 95 ps after them (-103.8 ps, the worst
# path now into the credit counter; run 021).
export SRAM_CLOCK_STAGES = 1
export SRAM_CLOCK_PINS = fakeregfile_128x64 rclk fakeregfile_128x64 wclk fakeram_256x128 clk
# Two SRAM clock pins load a buffer with 50 fF, and a BUFx12 took 87 ps there
# against 32 ps for a leaf buffer, which the SRAM read paths lost (run 015).
export SRAM_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# GLOBAL ROUTE
# After repair, the bank's incremental route failed at 25% (GRT-0232), so
# routing derates the layers a little less than the placement's map does.
export GRT_LAYER_ADJUSTMENT = 0.20
export GRT_CONGESTION_ITERATIONS = 30
export GRT_SETUP_REPAIR = 1

# DETAILED ROUTE
export ROUTE_ITERATIONS = 64
