# Layout: the stock flow with laypnr as its OpenROAD, on the synthesis netlist of each level

LAYOUT_EXE ?= $(shell command -v laypnr)
PICTURE_EXE ?= $(shell command -v openroad)
LAYOUT_THREADS = 4
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LAYOUT_CORNERS = slow typical fast
LAYOUT_SDC_SHARED = $(CURDIR)/constraints/pimc_common.sdc $(CURDIR)/constraints/pimc_sram_derate.sdc

layout_dir = $(CURDIR)/build/flow/$(1)
layout_results = $(call layout_dir,$(1))/results
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),build/synth/$(1)/synth.v)
layout_sdc = $(CURDIR)/constraints/$(1).func.sdc
layout_abstract_script = $(if $(wildcard $(call layout_results,$(1))/6_final.odb),finish_abstract.tcl,write_abstract.tcl)

# Synthesis is done by its own targets (build/synth/LEVEL/synth.v): the flow's own synthesis
# outputs are taken as made, and a new netlist clears 1_synth.odb so that every later stage follows it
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

define layout_level
.PHONY: floorplan-$(1) gpl-$(1) place-$(1) timing-$(1) abstract-$(1) picture-$(1) picture-routed-$(1) check-floorplan-$(1) clean-layout-$(1)

# The flow reads the functional constraints with the test controls free, so that shift paths
# are repaired too. Reports read them as they stand, and the timing views without the port drivers.
$(call layout_results,$(1))/1_2_yosys.v: $(call layout_netlist,$(1)) $(call layout_sdc,$(1)) $(LAYOUT_SDC_SHARED)
	mkdir -p $(call layout_results,$(1))
	cp $(call layout_netlist,$(1)) $(call layout_results,$(1))/1_2_yosys.v
	printf 'set ::pimc_test_free 1\nsource %s\n' $(call layout_sdc,$(1)) > $(call layout_results,$(1))/1_2_yosys.sdc
	printf 'set ::pimc_no_drivers 1\nsource %s\n' $(call layout_sdc,$(1)) > $(call layout_results,$(1))/abstract.sdc
	printf 'source %s\n' $(call layout_sdc,$(1)) > $(call layout_results,$(1))/report.sdc
	rm -f $(call layout_results,$(1))/1_synth.odb

floorplan-$(1): $(call layout_results,$(1))/1_2_yosys.v $(2)
	$(call layout_flow,$(1)) floorplan

gpl-$(1): floorplan-$(1)
	$(call layout_flow,$(1)) $(call layout_results,$(1))/3_3_place_gp.odb

place-$(1): floorplan-$(1)
	$(call layout_flow,$(1)) place
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report CORNERS=slow

timing-$(1):
	$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report CORNERS=slow

# One session a corner, from the constraints without their driving cells, on the routed
# database where there is one and else on the placed one
abstract-$(1): $$(if $$(wildcard $(call layout_results,$(1))/6_final.odb),,place-$(1))
	$$(foreach corner,$(LAYOUT_CORNERS),$(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$$(call layout_abstract_script,$(1)) RUN_LOG_NAME_STEM=abstract_$$(corner) CORNERS=$$(corner) &&) true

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

clean-layout-$(1):
	rm -rf $(call layout_dir,$(1))

# Clock tree, routing and the GDS. Each stage's database is remade when the one before it or
# the stage's own hooks change, and a stage that is remade clears those after it.
.PHONY: cts-$(1) route-$(1) final-$(1)
$(call layout_results,$(1))/3_place.odb:
	$(MAKE) --no-print-directory place-$(1)

$(call layout_results,$(1))/4_cts.odb: $(call layout_results,$(1))/3_place.odb $(wildcard $(CURDIR)/flow/scripts/cts_*.tcl)
	rm -f $(call layout_results,$(1))/5_* $(call layout_results,$(1))/6_*
	$(call layout_flow,$(1)) do-cts

$(call layout_results,$(1))/5_route.odb: $(call layout_results,$(1))/4_cts.odb $(wildcard $(CURDIR)/flow/scripts/route_*.tcl)
	rm -f $(call layout_results,$(1))/6_*
	$(call layout_flow,$(1)) do-route

$(call layout_results,$(1))/6_final.gds: $(call layout_results,$(1))/5_route.odb $(wildcard $(CURDIR)/flow/scripts/finish_*.tcl)
	$(call layout_flow,$(1)) do-finish
	$(call layout_flow,$(1)) do-gds

cts-$(1): $(call layout_results,$(1))/4_cts.odb
route-$(1): $(call layout_results,$(1))/5_route.odb
final-$(1): $(call layout_results,$(1))/6_final.gds
endef

$(eval $(call layout_level,pimc_lane,))
$(eval $(call layout_level,pimc_ref,))
LAYOUT_CHECK_LEFS_pimc_top = --lef $(call layout_dir,pimc_lane)/abstract/pimc_lane.lef \
  --lef $(call layout_dir,pimc_ref)/abstract/pimc_ref.lef --lef $(CURDIR)/views/pimc_pll.lef

# The top takes the partitions' abstracts as they stand, and make abstract-LEVEL renews one
layout_abstract = $(call layout_dir,$(1))/abstract/$(1).lef
$(call layout_abstract,pimc_lane):
	$(MAKE) abstract-pimc_lane
$(call layout_abstract,pimc_ref):
	$(MAKE) abstract-pimc_ref
$(eval $(call layout_level,pimc_top,| $(call layout_abstract,pimc_lane) $(call layout_abstract,pimc_ref)))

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
