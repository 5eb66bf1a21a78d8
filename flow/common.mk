# Settings shared by every level of the layout
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIB_FILES)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/write_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TNS_END_PERCENT = 100

# Scan: chains of at most 1,800 flops, stitched after a first placement
export PIMC_MAX_CHAIN = 1800

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/write_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/write_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Pins
export PIMC_PIN_LAYER_VERTICAL = M5
export PIMC_PIN_LAYER_HORIZONTAL = M4

# Clock tree
# Timing is repaired in the tree's own hook, once the port budgets follow the tree.
export PRE_CTS_TCL ?= $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL ?= $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST ?= BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN ?= 5
export HOLD_SLACK_MARGIN ?= 10

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL ?= $(FLOW_SCRIPTS)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL ?= $(FLOW_SCRIPTS)/route_report.tcl
export POST_FINAL_REPORT_TCL ?= $(FLOW_SCRIPTS)/finish_report.tcl
