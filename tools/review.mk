# Review runs: the lane's loop and memory paths timed on its placed and routed databases

REVIEW_DIR ?= $(CURDIR)/build/review
REVIEW_THREADS = 2
review_lane = $(call layout_results,pimc_lane)

# The flow's environment gives the corners' Liberty lists; nothing is written under the flow's folders
review_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pimc_lane/config.mk \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(REVIEW_THREADS) \
  WORK_HOME=$(REVIEW_DIR) \
  RESULTS_DIR=$(REVIEW_DIR)/results \
  LOG_DIR=$(REVIEW_DIR)/logs \
  REPORTS_DIR=$(REVIEW_DIR)/reports \
  OBJECTS_DIR=$(REVIEW_DIR)/objects \
  REVIEW_SDC=$(CURDIR)/constraints/pimc_lane.func.sdc \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/review_timing.tcl

.PHONY: review-timing-lane review-timing-lane-placed review-timing-lane-routed
review-timing-lane: review-timing-lane-placed review-timing-lane-routed

review-timing-lane-placed:
	$(review_flow) RUN_LOG_NAME_STEM=review_placed REVIEW_STAGE=placed \
	  REVIEW_DB=$(review_lane)/3_place.odb REVIEW_SPEF=

review-timing-lane-routed:
	$(review_flow) RUN_LOG_NAME_STEM=review_routed REVIEW_STAGE=routed \
	  REVIEW_DB=$(review_lane)/6_final.odb REVIEW_SPEF=$(review_lane)/6_final.spef

# The layout's own extraction against the sign-off's: each level's routed database timed in
# one session a mode and corner, once on the layout's parasitics and once on those that the
# sign-off extracted (EXTRACTION_SIGNOFF_DIR, its parasitics/SS.spef and FF.spef)
EXTRACTION_SIGNOFF_DIR ?= $(CURDIR)/build/signoff
EXTRACTION_DIR ?= $(REVIEW_DIR)/extraction
extraction_spef = $(if $(filter layout,$(4)),$(call layout_results,$(1))/6_final.spef,$(EXTRACTION_SIGNOFF_DIR)/$(1)/parasitics/$(shell echo $(3) | tr a-z A-Z).spef)
extraction_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(REVIEW_THREADS) \
  WORK_HOME=$(EXTRACTION_DIR) RESULTS_DIR=$(EXTRACTION_DIR) LOG_DIR=$(EXTRACTION_DIR) \
  REPORTS_DIR=$(EXTRACTION_DIR) OBJECTS_DIR=$(EXTRACTION_DIR) \
  EXTRACTION_MODE=$(2) EXTRACTION_CORNER=$(3) EXTRACTION_SPEF=$(call extraction_spef,$(1),$(2),$(3),$(4)) \
  EXTRACTION_DB=$(call layout_results,$(1))/6_final.odb EXTRACTION_OUT=$(EXTRACTION_DIR)/$(1)_$(2)_$(3)_$(4).txt \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/extraction_timing.tcl RUN_LOG_NAME_STEM=$(1)_$(2)_$(3)_$(4) > /dev/null

.PHONY: review-extraction
review-extraction:
	mkdir -p $(EXTRACTION_DIR)
	$(foreach level,pimc_lane pimc_ref pimc_top,$(foreach mode,func shift,$(foreach corner,ss ff,$(foreach source,layout signoff,\
	  $(call extraction_session,$(level),$(mode),$(corner),$(source)) && test -s $(EXTRACTION_DIR)/$(level)_$(mode)_$(corner)_$(source).txt &&)))) true
	@{ printf '%-10s %-6s %-6s %-10s %10s %10s %12s %12s\n' level mode corner parasitics setup_wns hold_wns setup_regs hold_regs; \
	  for file in $(EXTRACTION_DIR)/*_*_*_*.txt; do \
	  awk '{ value[$$1] = $$2 } END { n = split(FILENAME, part, "_"); source = part[n]; sub(/\.txt$$/, "", source); \
	    printf "%-10s %-6s %-6s %-10s %10s %10s %12s %12s\n", value["level"], value["mode"], value["corner"], source, \
	      value["setup_wns_ps"], value["hold_wns_ps"], value["setup_register_ps"], value["hold_register_ps"] }' $$file; \
	done; } | tee $(EXTRACTION_DIR)/table.txt

# Gcells at their capacity after the top's global route, per layer, outside the blocks
# (flow/scripts/grt_gcells.tcl, run top-12); GCELLS_DB names another database
GCELLS_DB ?= $(call layout_results,pimc_top)/5_1_grt.odb
GCELLS_OUT ?= $(REVIEW_DIR)/gcells.txt

.PHONY: review-gcells
review-gcells:
	mkdir -p $(dir $(GCELLS_OUT))
	GCELLS_DB=$(abspath $(GCELLS_DB)) GCELLS_OUT=$(abspath $(GCELLS_OUT)) \
	  $(LAYOUT_EXE) -no_init -exit $(CURDIR)/flow/scripts/grt_gcells.tcl
	cat $(GCELLS_OUT)
