# Layout: the stock flow with laypnr as its OpenROAD, on the synthesis netlist of each level

LAYOUT_EXE ?= $(shell command -v laypnr)
PICTURE_EXE ?= $(shell command -v openroad)
LAYOUT_THREADS = 4
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LAYOUT_CORNERS = slow typical fast
LAYOUT_PARTITIONS = pimc_lane pimc_ref

layout_dir = $(CURDIR)/build/flow/$(1)
layout_results = $(call layout_dir,$(1))/results
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),build/synth/$(1)/synth.v)
layout_sdc = constraints/$(1).func.sdc
layout_abstract = $(call layout_dir,$(1))/abstract/$(1).lef $(call layout_dir,$(1))/abstract/$(1)_supply_pieces.lef \
  $(foreach corner,$(LAYOUT_CORNERS),$(call layout_dir,$(1))/abstract/$(1)_$(corner).lib)

# Each stage runs the flow's do- steps, which look at no dates, so that the rules below alone
# decide what is redone. Synthesis is done by its own targets.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
  NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  WORK_HOME=$(call layout_dir,$(1)) \
  RESULTS_DIR=$(call layout_results,$(1)) \
  LOG_DIR=$(call layout_dir,$(1))/logs \
  REPORTS_DIR=$(call layout_dir,$(1))/reports \
  OBJECTS_DIR=$(call layout_dir,$(1))/objects \
  $(LAYOUT_OVERRIDES) \
  -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc

# Stage stamps
#
# Every stage's stamp covers the level's settings, its functional constraints, the cells kept
# out and any LAYOUT_OVERRIDES, and the files that the stage's hook variables name in the level's
# configuration (content stamps, top Makefile). The thread count is left out, so that a run at
# another count redoes nothing. The netlist's stamp covers the netlist and the constraints, and
# the top's floorplan covers the partitions' abstracts through its configuration.
layout_stamp = $(call layout_dir,$(1))/stamps/$(2).sha256
layout_settings = DONT_USE_CELLS=$(LAYOUT_DONT_USE) $(LAYOUT_OVERRIDES)
layout_hooks_floorplan = PRE_SYNTH_TCL POST_SYNTH_TCL PRE_FLOORPLAN_TCL FOOTPRINT FOOTPRINT_TCL SIG_MAP_FILE \
  IO_CONSTRAINTS POST_FLOORPLAN_TCL PRE_MACRO_PLACE_TCL MACRO_PLACEMENT MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL \
  PRE_TAPCELL_TCL TAPCELL_TCL POST_TAPCELL_TCL PRE_PDN_TCL PDN_TCL POST_PDN_TCL \
  ADDITIONAL_LEFS ADDITIONAL_LIBS MACRO_LIB_FILES MACRO_FAST_LIB_FILES MACRO_TYPICAL_LIB_FILES
layout_hooks_gpl = PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL \
  POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
layout_hooks_place = PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
layout_hooks_cts = PRE_CTS_TCL POST_CTS_TCL
layout_hooks_grt = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL FASTROUTE_TCL
layout_hooks_route = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL ECO_TCL
layout_hooks_final = PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL FILL_CONFIG PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
layout_hooks_abstract =

# Modes of the repair on the routed database, from the level's ECO_MODES; the flow's run
# target reports no exit status, so each mode leaves a file when it has written its database
layout_eco_modes = $(shell sed -n 's/^export ECO_MODES *= *//p' flow/$(1)/config.mk)

# $(1) level, $(2) stage, $(3) the stage's result, $(4) scripts that the recipe runs itself,
# $(5) files of the build to make first
define layout_stage_stamp
$(call layout_stamp,$(1),$(2)): FORCE $(5)
	+@$$(call content_stamp,$$@,$(3),flow/common.mk flow/$(1)/config.mk $(call layout_sdc,$(1)) $(4) \
	  --flow=flow/$(1)/config.mk '--variables=$(strip $(layout_hooks_$(2)))' '--text=flow $(layout_settings)' \
	  '--unread=$(layout_unread_$(1))')
endef

# pins.tcl sources the top's plan in the top's branch alone
layout_unread_pimc_lane = flow/scripts/top_plan.tcl
layout_unread_pimc_ref = flow/scripts/top_plan.tcl

# Detailed routing starts only on a global route that left no overflow, read from the Total row
# of the router's final congestion report (GRT-0096), whose last field is the overflow in tracks.
# LAYOUT_ALLOW_OVERFLOW=1 lets it start anyway.
layout_overflow_guard = overflow=$$(awk '/GRT-0096/ {report = 1; total = ""} report && $$1 == "Total" {total = $$NF; report = 0} END {print total}' \
    $(call layout_dir,$(1))/logs/5_1_grt.log); \
  if ! [[ "$$overflow" =~ ^[0-9]+$$ ]]; then \
    echo "$(1): no overflow total in logs/5_1_grt.log, so detailed routing does not start"; exit 1; fi; \
  if [ "$$overflow" -gt 0 ] && [ "$(LAYOUT_ALLOW_OVERFLOW)" != 1 ]; then \
    echo "$(1): global routing left an overflow of $$overflow tracks (logs/5_1_grt.log), so detailed routing does not start; LAYOUT_ALLOW_OVERFLOW=1 starts it anyway"; \
    exit 1; fi; \
  echo "$(1): global routing left $$overflow tracks of overflow$(if $(filter 1,$(LAYOUT_ALLOW_OVERFLOW)), (LAYOUT_ALLOW_OVERFLOW=1))"

# $(1) level, $(2) files of the build that its floorplan reads
define layout_level
.PHONY: floorplan-$(1) gpl-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) layout-$(1)
.PHONY: timing-$(1) picture-$(1) picture-routed-$(1) check-floorplan-$(1) check-floorplan-routed-$(1) clean-layout-$(1)

# The netlist and the constraints as the flow reads them. The flow reads the functional constraints
# with the test controls free, so that shift paths are repaired too. Reports read them as they stand,
# and the timing views without the port drivers. Each reads the copy taken with the netlist.
$(call layout_stamp,$(1),netlist): FORCE $(call layout_netlist,$(1))
	+@$$(call content_stamp,$$@,$(call layout_results,$(1))/1_2_yosys.v,$(call layout_netlist,$(1)) $(call layout_sdc,$(1)))

$(call layout_results,$(1))/1_2_yosys.v: $(call layout_stamp,$(1),netlist)
	mkdir -p $(call layout_results,$(1))
	rm -rf $(call layout_results,$(1))/constraints
	cp -r constraints $(call layout_results,$(1))/constraints
	cp $(call layout_netlist,$(1)) $$@
	printf 'set ::pimc_test_free 1\nsource $$$$::env(RESULTS_DIR)/%s\n' $(call layout_sdc,$(1)) > $(call layout_results,$(1))/1_2_yosys.sdc
	printf 'set ::pimc_no_drivers 1\nsource $$$$::env(RESULTS_DIR)/%s\n' $(call layout_sdc,$(1)) > $(call layout_results,$(1))/abstract.sdc
	printf 'source $$$$::env(RESULTS_DIR)/%s\n' $(call layout_sdc,$(1)) > $(call layout_results,$(1))/report.sdc

# Floorplan, from the flow's own read of the netlist on. A stage that is redone clears the results
# of those after it.
$(call layout_stage_stamp,$(1),floorplan,$(call layout_results,$(1))/2_floorplan.odb,,$(2))
$(call layout_results,$(1))/2_floorplan.odb: $(call layout_results,$(1))/1_2_yosys.v $(call layout_stamp,$(1),floorplan)
	rm -f $(call layout_results,$(1))/[3-6]_*
	$(call layout_flow,$(1)) do-1_synth do-floorplan

# Global placement, with the scan chains stitched after its first pass
$(call layout_stage_stamp,$(1),gpl,$(call layout_results,$(1))/3_3_place_gp.odb,,)
$(call layout_results,$(1))/3_3_place_gp.odb: $(call layout_results,$(1))/2_floorplan.odb $(call layout_stamp,$(1),gpl)
	rm -f $(call layout_results,$(1))/3_* $(call layout_results,$(1))/[4-6]_*
	$(call layout_flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement, with the placed design's report at the slow corner
$(call layout_stage_stamp,$(1),place,$(call layout_results,$(1))/3_place.odb,flow/scripts/report_place.tcl,)
$(call layout_results,$(1))/3_place.odb: $(call layout_results,$(1))/3_3_place_gp.odb $(call layout_stamp,$(1),place)
	rm -f $(call layout_results,$(1))/3_[45]_* $(call layout_results,$(1))/3_place.* $(call layout_results,$(1))/[4-6]_*
	$(call layout_flow,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report CORNERS=slow

# Clock tree
$(call layout_stage_stamp,$(1),cts,$(call layout_results,$(1))/4_cts.odb,,)
$(call layout_results,$(1))/4_cts.odb: $(call layout_results,$(1))/3_place.odb $(call layout_stamp,$(1),cts)
	rm -f $(call layout_results,$(1))/[4-6]_*
	$(call layout_flow,$(1)) do-cts

# Global route
$(call layout_stage_stamp,$(1),grt,$(call layout_results,$(1))/5_1_grt.odb,,)
$(call layout_results,$(1))/5_1_grt.odb: $(call layout_results,$(1))/4_cts.odb $(call layout_stamp,$(1),grt)
	rm -f $(call layout_results,$(1))/[56]_*
	$(call layout_flow,$(1)) do-5_1_grt

# Detailed route and fill cells. The repair on the routed database reads each mode's constraints.
$(call layout_stage_stamp,$(1),route,$(call layout_results,$(1))/5_route.odb,$(foreach mode,$(call layout_eco_modes,$(1)),constraints/$(1).$(mode).sdc),)
$(call layout_results,$(1))/5_route.odb: $(call layout_results,$(1))/5_1_grt.odb $(call layout_stamp,$(1),route)
	@$$(call layout_overflow_guard,$(1))
	rm -f $(call layout_results,$(1))/5_[23]_* $(call layout_results,$(1))/5_route.* $(call layout_results,$(1))/6_*
	$(call layout_flow,$(1)) do-5_2_route
	$(foreach mode,$(call layout_eco_modes,$(1)),$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/tools/eco_routed.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_$(mode) ECO_MODE=$(mode) && test -f $(call layout_results,$(1))/eco_$(mode).done &&) true
	$(call layout_flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, extraction and the GDS
$(call layout_stage_stamp,$(1),final,$(call layout_results,$(1))/6_final.gds,,)
$(call layout_results,$(1))/6_final.gds: $(call layout_results,$(1))/5_route.odb $(call layout_stamp,$(1),final)
	rm -f $(call layout_results,$(1))/6_*
	$(call layout_flow,$(1)) do-finish
	$(call layout_flow,$(1)) do-gds

floorplan-$(1): $(call layout_results,$(1))/2_floorplan.odb
gpl-$(1): $(call layout_results,$(1))/3_3_place_gp.odb
place-$(1): $(call layout_results,$(1))/3_place.odb
cts-$(1): $(call layout_results,$(1))/4_cts.odb
grt-$(1): $(call layout_results,$(1))/5_1_grt.odb
route-$(1): $(call layout_results,$(1))/5_route.odb
final-$(1): $(call layout_results,$(1))/6_final.gds
layout-$(1): final-$(1) $(if $(filter $(1),$(LAYOUT_PARTITIONS)),abstract-$(1))

timing-$(1):
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report CORNERS=slow

picture-$(1):
	QT_QPA_PLATFORM=offscreen $(call layout_flow,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=picture \
	  LAYOUT_DEF=$(call layout_results,$(1))/3_place.def LAYOUT_PICTURE=$(CURDIR)/doc/images/$(1)_placed.png

picture-routed-$(1):
	QT_QPA_PLATFORM=offscreen $(call layout_flow,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  LAYOUT_DEF=$(call layout_results,$(1))/6_final.def LAYOUT_PICTURE=$(CURDIR)/doc/images/$(1)_routed.png

check-floorplan-$(1):
	python3 scripts/check_floorplan.py --level $(1) --def $(call layout_results,$(1))/3_place.def \
	  --config flow/$(1)/config.mk $(LAYOUT_CHECK_LEFS_$(1))

check-floorplan-routed-$(1):
	python3 scripts/check_floorplan.py --level $(1) --def $(call layout_results,$(1))/6_final.def --routed \
	  --config flow/$(1)/config.mk $(LAYOUT_CHECK_LEFS_$(1))

clean-layout-$(1):
	rm -rf $(call layout_dir,$(1))
endef

# Abstract of a routed partition: its LEF, and one timing view a corner, each corner in a session
# of its own, from the constraints without their driving cells
define layout_abstract_rules
.PHONY: abstract-$(1)
$(call layout_stage_stamp,$(1),abstract,$(firstword $(call layout_abstract,$(1))),flow/scripts/finish_abstract.tcl,)
$(call layout_abstract,$(1)) &: $(call layout_results,$(1))/6_final.gds $(call layout_stamp,$(1),abstract)
	rm -f $(call layout_abstract,$(1))
	$(foreach corner,$(LAYOUT_CORNERS),$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/finish_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) &&) true

abstract-$(1): $(call layout_abstract,$(1))
endef

$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call layout_level,$(level),)) $(eval $(call layout_abstract_rules,$(level))))
LAYOUT_CHECK_LEFS_pimc_top = --lef $(call layout_dir,pimc_lane)/abstract/pimc_lane.lef \
  --lef $(call layout_dir,pimc_ref)/abstract/pimc_ref.lef --lef $(CURDIR)/views/pimc_pll.lef

# The top reads the partitions' abstracts, so a change in them redoes it from the floorplan on
$(eval $(call layout_level,pimc_top,$(foreach level,$(LAYOUT_PARTITIONS),$(call layout_abstract,$(level)))))

.PHONY: layout
layout: $(addprefix layout-,$(LAYOUT_PARTITIONS) pimc_top)

# The CI-sized run: the lane through global placement, with the flow's checks on the result
.PHONY: layout-ci check-floorplan-bad
# A constraint that matches nothing is only a warning where the netlist first reads the SDC
layout-ci: gpl-pimc_lane
	$(call layout_flow,pimc_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_gpl.tcl RUN_LOG_NAME_STEM=3_3_check CORNERS=slow
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)' $(call layout_dir,pimc_lane)/logs/1_synth.log

# Shows the floorplan check failing on a floorplan that breaks the plan
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --level pimc_lane --def tests/cases/floorplan_bad/pimc_lane.def \
	  --config flow/pimc_lane/config.mk
