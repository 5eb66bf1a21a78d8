# Top level: four lanes, the reference partition and the PLL as blocks, the top's own logic around them
export DESIGN_NAME = pimc_top
export DESIGN_NICKNAME = pimc_top
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/pimc_top.func.sdc

# Blocks: the partitions' placed abstracts and the PLL's views
ABSTRACTS = $(PROJECT_DIR)/build/flow
VIEWS = $(PROJECT_DIR)/views
export ADDITIONAL_LEFS = $(ABSTRACTS)/pimc_lane/abstract/pimc_lane.lef \
  $(ABSTRACTS)/pimc_ref/abstract/pimc_ref.lef $(VIEWS)/pimc_pll.lef
export ADDITIONAL_LIBS = $(ABSTRACTS)/pimc_lane/abstract/pimc_lane_slow.lib \
  $(ABSTRACTS)/pimc_ref/abstract/pimc_ref_slow.lib $(VIEWS)/pimc_pll_ss.lib
MACRO_LIB_FILES = $(ADDITIONAL_LIBS)
MACRO_FAST_LIB_FILES = $(ABSTRACTS)/pimc_lane/abstract/pimc_lane_fast.lib \
  $(ABSTRACTS)/pimc_ref/abstract/pimc_ref_fast.lib $(VIEWS)/pimc_pll_ff.lib
MACRO_TYPICAL_LIB_FILES = $(ABSTRACTS)/pimc_lane/abstract/pimc_lane_typical.lib \
  $(ABSTRACTS)/pimc_ref/abstract/pimc_ref_typical.lib $(VIEWS)/pimc_pll_tt.lib

# Outline: a 2:1 die, with the south strip, the partitions' row and the north channel
export PIMC_DIE_HEIGHT = 280
export PIMC_CORE_MARGIN = 1.08
export PIMC_STRIP_HEIGHT = 18.9
export PIMC_CHANNEL = 4.32
export PIMC_EAST_COLUMN = 20
export PIMC_PLL_KEEP_OUT = 5

# Blocks by the top's plan. Rows stop 2.16 um from each block, so the 4.32 um channels hold no cells.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_blocks.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Layers
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Placement
export PLACE_DENSITY = 0.55

# Reports
export PIMC_FORWARDED_CLOCKS = core_clk_out
