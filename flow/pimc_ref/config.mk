# Reference partition
export DESIGN_NAME = pimc_ref
export DESIGN_NICKNAME = pimc_ref
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/pimc_ref.func.sdc

# Memories
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
MACRO_LIB_FILES = $(SRAM_LIB)
MACRO_FAST_LIB_FILES = $(SRAM_LIB)
MACRO_TYPICAL_LIB_FILES = $(SRAM_LIB)

# Outline: fixed height from the top's floorplan, width from the cell area
export PIMC_UTILIZATION = 52
export PIMC_CORE_HEIGHT = 207.9
export PIMC_CORE_MARGIN = 1.08
export PIMC_GROWTH = 1.10
# The outline is frozen with the RTL. The ring's request freeing (design review R25 and R26) came
# after the freeze and added 2.7% of cell area, which the frozen core of 82.296 um takes at 52.6%.
export PIMC_CORE_WIDTH = 82.296

# Layers
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Rows stop 2.16 um beside each memory, which keeps the pin edges clear. With 1.08 um the cells
# crowded the middle memory's pins and global routing overflowed at its corner (run ref-05).
export MACRO_ROWS_HALO_X = 2.16

# Placement
export PLACE_DENSITY = 0.62
