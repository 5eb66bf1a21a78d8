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

# Worst slack at the partitions' boundary by port group in func (flow/scripts/boundary_timing.tcl):
# each level's routed DEF in one session at SS for setup and one at FF for hold, on the sign-off's
# parasitics (BOUNDARY_SIGNOFF_DIR, its LEVEL/parasitics/SS.spef and FF.spef), the top with the
# partitions as their timing views. make -j 2 runs two sessions side by side.
#
# The sessions run in openroad, not laypnr. laypnr times an output budget's reference register
# otherwise than signoff's timer, with common-path credit where signoff takes none: on release 1.1
# every output group of the partitions came out 4 to 22 ps below the sign-off's own figure in
# laypnr (pimc_ref rgr_* setup 117.7 against 140.0 ps, inputs within 0.3 ps), and openroad gives
# the sign-off's figures. openroad can't read laypnr's databases, so the script reads the DEF.
BOUNDARY_EXE ?= $(shell command -v openroad)
BOUNDARY_SIGNOFF_DIR ?= $(CURDIR)/build/signoff
BOUNDARY_DIR ?= $(REVIEW_DIR)/boundary
BOUNDARY_LEVELS = pimc_lane pimc_ref pimc_top
BOUNDARY_CORNERS = ss ff
boundary_spef = $(BOUNDARY_SIGNOFF_DIR)/$(1)/parasitics/$(if $(filter ss,$(2)),SS,FF).spef
boundary_views = $(if $(filter pimc_top,$(1)),$(foreach partition,pimc_lane pimc_ref,\
  $(call layout_dir,$(partition))/abstract/$(partition)_$(if $(filter ss,$(2)),slow,fast).lib))
boundary_inputs = $(call layout_results,$(1))/6_final.def $(call boundary_spef,$(1),$(2)) \
  $(CURDIR)/constraints/$(1).func.sdc $(call boundary_views,$(1),$(2))

# Every session's inputs are looked at before the first session starts.
.PHONY: review-boundary-inputs
review-boundary-inputs:
	@missing=0; for file in $(sort $(foreach level,$(BOUNDARY_LEVELS),$(foreach corner,$(BOUNDARY_CORNERS),\
	  $(call boundary_inputs,$(level),$(corner))))); do \
	  test -s $$file || { echo "review-boundary: $$file is missing or empty"; missing=1; }; done; \
	  exit $$missing

define boundary_session
.PHONY: review-boundary-$(1)-$(2)
review-boundary-$(1)-$(2): review-boundary-inputs
	@rm -f $(BOUNDARY_DIR)/$(1)_$(2).txt
	@mkdir -p $(BOUNDARY_DIR)
	@/usr/bin/time -f 'wall_s %e' -o $(BOUNDARY_DIR)/$(1)_$(2).time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  OPENROAD_EXE=$(BOUNDARY_EXE) \
	  NUM_CORES=$(REVIEW_THREADS) \
	  WORK_HOME=$(BOUNDARY_DIR) RESULTS_DIR=$(BOUNDARY_DIR) LOG_DIR=$(BOUNDARY_DIR) \
	  REPORTS_DIR=$(BOUNDARY_DIR) OBJECTS_DIR=$(BOUNDARY_DIR) \
	  BOUNDARY_CORNER=$(2) BOUNDARY_DEF=$(call layout_results,$(1))/6_final.def \
	  BOUNDARY_SPEF=$(call boundary_spef,$(1),$(2)) BOUNDARY_OUT=$(BOUNDARY_DIR)/$(1)_$(2).txt \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/boundary_timing.tcl RUN_LOG_NAME_STEM=$(1)_$(2) > /dev/null \
	  || { tail -n 5 $(BOUNDARY_DIR)/$(1)_$(2).log; exit 1; }
	@test -s $(BOUNDARY_DIR)/$(1)_$(2).txt
endef
$(foreach level,$(BOUNDARY_LEVELS),$(foreach corner,$(BOUNDARY_CORNERS),\
  $(eval $(call boundary_session,$(level),$(corner)))))

# One row a partition and group, in the columns of the integration notes' table, with a dash
# where the group list says that the constraints make no such check, in table.txt and as rows of
# the list-table in table.rst. Any other gap, and any line of the sessions' files that is not
# understood, fails the target.
.PHONY: review-boundary
review-boundary: $(foreach level,$(BOUNDARY_LEVELS),$(foreach corner,$(BOUNDARY_CORNERS),review-boundary-$(level)-$(corner)))
	@rm -f $(BOUNDARY_DIR)/table.txt $(BOUNDARY_DIR)/table.rst
	@awk -v table=$(BOUNDARY_DIR)/table.txt -v rst=$(BOUNDARY_DIR)/table.rst ' \
	  function fail(message) { print "review-boundary: " message > "/dev/stderr"; failed = 1; exit 1 } \
	  $$1 ~ /^(level|corner|check|def|spef|sdc|copies|drivers_without_load|run_s)$$/ && NF >= 2 { next } \
	  $$1 == "label" && NF >= 4 { text = $$0; sub(/^label [^ ]+ [^ ]+ /, "", text); label[$$2 SUBSEP $$3] = text; next } \
	  $$1 == "group" && NF == 10 && $$3 ~ /^(partition|top)$$/ && $$4 ~ /^(setup|hold)$$/ && $$6 ~ /^(in|out|clock)$$/ \
	      && $$7 ~ /^(-|-?[0-9]+\.[0-9])$$/ { \
	    key = $$2 SUBSEP $$5; \
	    if (!(key in direction)) { order[++rows] = key; direction[key] = $$6 } \
	    if ((key, $$3, $$4) in slack) fail("two " $$3 " " $$4 " figures for " $$2 " " $$5); \
	    slack[key, $$3, $$4] = $$7; \
	    if ($$7 != "-" && (!(($$2, $$3, $$4) in worst) || $$7 + 0 < worst[$$2, $$3, $$4] + 0)) { \
	      worst[$$2, $$3, $$4] = $$7; worst_group[$$2, $$3, $$4] = $$5 " " $$8 " " $$9 " " $$10 } \
	    next } \
	  { fail("unparsed line in " FILENAME ": " $$0) } \
	  END { \
	    if (failed) exit 1; \
	    if (rows == 0) fail("no groups in the sessions'"'"' files"); \
	    format = "%-5s %-36s %-5s %10s %10s %10s %10s\n"; \
	    printf format, "part", "ports", "dir", "part_setup", "top_setup", "part_hold", "top_hold" > table; \
	    for (row = 1; row <= rows; row++) { \
	      key = order[row]; split(key, part, SUBSEP); name = part[1]; sub(/^pimc_/, "", name); \
	      if (!(key in label)) fail("no label for " part[1] " " part[2]); \
	      for (column = 1; column <= 4; column++) { \
	        split("partition setup|top setup|partition hold|top hold", columns, "|"); split(columns[column], pair, " "); \
	        if (!((key, pair[1], pair[2]) in slack)) fail("no " columns[column] " figure for " part[1] " " part[2]); \
	        value[column] = slack[key, pair[1], pair[2]] } \
	      printf format, name, label[key], direction[key], value[1], value[2], value[3], value[4] > table; \
	      printf "   * - %s\n     - %s\n     - %s\n", name, label[key], direction[key] > rst; \
	      for (column = 1; column <= 4; column++) printf "     - %s\n", value[column] == "-" ? "\\-" : value[column] > rst } \
	    print "" > table; close(table); \
	    for (entry in worst) { split(entry, part, SUBSEP); \
	      printf "worst %s %s %s %s (%s)\n", part[1], part[2], part[3], worst[entry], worst_group[entry] | "sort >> " table } \
	    close("sort >> " table) \
	  }' $(foreach level,$(BOUNDARY_LEVELS),$(foreach corner,$(BOUNDARY_CORNERS),$(BOUNDARY_DIR)/$(level)_$(corner).txt)) \
	  || { rm -f $(BOUNDARY_DIR)/table.txt $(BOUNDARY_DIR)/table.rst; exit 1; }
	@cat $(BOUNDARY_DIR)/table.txt
