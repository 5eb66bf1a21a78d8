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
# The partitions' layouts go into the merge, and the PLL stays a black box of its view
export ADDITIONAL_GDS = $(ABSTRACTS)/pimc_lane/results/6_final.gds $(ABSTRACTS)/pimc_ref/results/6_final.gds
export GDS_ALLOW_EMPTY = (fakeram.*|pimc_pll)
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
# Height of the meter's fence in the east column's south-east corner
export PIMC_METER_HEIGHT = 45

# Blocks by the top's plan. Rows stop 2.16 um from each block, so the 4.32 um channels hold no
# cells. Rows also stop 2.16 um below and above each block: with 1.08 um, the cells along the
# strip's north edge crowded the lanes' south pins, and global routing overflowed there (run top-09).
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_blocks.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Layers
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_top_finish.tcl

# Placement
export PLACE_DENSITY = 0.55

# Scan chains pass the core, reference and APB flops in that order (scan_stitch.tcl)
export PIMC_SCAN_CLOCK_ORDER = core_clk ref_clk apb_clk
# and snake along rows, since columns ran from the north channel over a block into the
# south strip (a 213 um link over u_ref broke the SI pin's slew limit at sign-off)
export PIMC_SCAN_ROWS = 1

# Placement of the core reset nets (top_reset_nets.tcl)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_top_global.tcl

# Clock tree and repair
# The top's port windows lose 10% of the tree's latency to OCV, so its tree is built of
# SLVT buffers, and hold repair takes SLVT delay cells (top_hold_cells.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Skew is bounded by the 5% that the port registers may lie from their mean, because the
# tree builder otherwise spends skew on timing and left the basis registers 25 ps late.
# Blocks cover most of the core, so the builder gives every level of the tree its wide rule,
# the meter's gated trees and the nets into the blocks too, and those wires were what global
# routing left over where they crossed the grid's via columns and the blocks' edges (run
# top-09). The wide rule stays on the upper half of the levels, the long trunk.
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -max_skew 50 -apply_ndr half
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_top_repair.tcl
# The flow reads both corners in one session and read one scan link 6.5 ps better at FF
# than a session of that corner alone, so the top keeps 15 ps of hold in hand.
export HOLD_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_top_prepare.tcl
# APB and reference trees balanced against the core tree for shift (top_shift_balance.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_top_report.tcl

# Repair on the routed database, on extracted parasitics (eco_routed.tcl): hold in shift,
# then setup in func
export ECO_TCL = $(PROJECT_DIR)/tools/eco_routed.tcl
export ECO_MODES = shift func

# Final report on the M9 supply grid
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/finish_top_layers.tcl

# Reports
export PIMC_FORWARDED_CLOCKS = core_clk_out
