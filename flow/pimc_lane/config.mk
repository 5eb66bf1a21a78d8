# RLS lane partition
export DESIGN_NAME = pimc_lane
export DESIGN_NICKNAME = pimc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/pimc_lane.func.sdc

# Memories
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
MACRO_LIB_FILES = $(SRAM_LIB)
MACRO_FAST_LIB_FILES = $(SRAM_LIB)
MACRO_TYPICAL_LIB_FILES = $(SRAM_LIB)

# Outline: fixed height from the top's floorplan, width from the cell area
export PIMC_UTILIZATION = 54
export PIMC_CORE_HEIGHT = 244.62
export PIMC_CORE_MARGIN = 1.08
export PIMC_GROWTH = 1.10
# The outline is frozen with the RTL. The mends to visits, initialization and the configuration
# takes came after the freeze and added 0.7% of cell area, which the frozen core of 96.336 um
# takes at 54.2%.
export PIMC_CORE_WIDTH = 96.336

# Layers
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Placement
export PLACE_DENSITY = 0.62
