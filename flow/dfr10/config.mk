# gedrite-DFR, flat block dfr10 (ten contexts) on the seven-layer ASAP7 stack

LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_DIR := $(abspath $(LEVEL_DIR)..)/
PROJECT_DIR := $(abspath $(LEVEL_DIR)../..)

export DESIGN_NAME = dfr10_top
export DESIGN_NICKNAME = dfr10
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/flow10/platform/asap7
export WORK_HOME = $(PROJECT_DIR)/build/flow10/orfs
export NUM_CORES = 4

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# the platform sets its tracks and barred cells after this file is read,
# hence the overrides. DFFHQx4 is barred as it has no scan twin.
override export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1_ASAP7*

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/dfr10_func.sdc
export DFR_SDC = $(SDC_FILE)

# scan
export SCAN_ENABLE = scan_en
export SCAN_PORT_IN = scan_in
export SCAN_PORT_OUT = scan_out
export SCAN_MAX_CHAIN = 600

# settings by stage; the level's own floorplan and placement, the rest as dfr's
include $(LEVEL_DIR)floorplan.mk
include $(LEVEL_DIR)place.mk
include $(FLOW_DIR)cts.mk
include $(FLOW_DIR)grt.mk
include $(FLOW_DIR)route.mk
include $(FLOW_DIR)eco.mk
include $(FLOW_DIR)finish.mk
