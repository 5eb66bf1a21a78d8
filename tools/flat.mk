# Flat timing: laypnr sessions of flow/scripts/flat_timing.tcl, one for each mode and corner

FLAT_EXE ?= $(shell command -v laypnr)
FLAT_THREADS = 4
FLAT_MODES = func shift
FLAT_CORNERS = ss ff
FLAT_DIR ?= $(CURDIR)/build/flat
FLAT_SCRIPT = $(CURDIR)/flow/scripts/flat_timing.tcl
FLAT_SDC_SHARED = $(CURDIR)/constraints/pimc_common.sdc $(CURDIR)/constraints/pimc_sram_derate.sdc

flat_results = $(CURDIR)/build/flow/$(1)/results
FLAT_LANE_NETLIST ?= $(call flat_results,pimc_lane)/6_final.v
FLAT_LANE_SPEF ?= $(call flat_results,pimc_lane)/6_final.spef
FLAT_REF_NETLIST ?= $(call flat_results,pimc_ref)/6_final.v
FLAT_REF_SPEF ?= $(call flat_results,pimc_ref)/6_final.spef

# The partitions' timing views, for the same sessions with the partitions as the top sees them
FLAT_LANE_VIEWS ?= $(CURDIR)/build/flow/pimc_lane/abstract
FLAT_REF_VIEWS ?= $(CURDIR)/build/flow/pimc_ref/abstract
flat_view_corner = $(if $(filter ss,$(1)),slow,fast)

# The top's routed netlist and parasitics once it is extracted, and until then its netlist
# and estimated parasitics from the global-route database
FLAT_TOP_VIEW ?= $(CURDIR)/build/h4/pimc_top
FLAT_TOP_DB ?= $(call flat_results,pimc_top)/5_1_grt.odb
FLAT_TOP_STEM = $(basename $(notdir $(FLAT_TOP_DB)))
ifneq ($(wildcard $(call flat_results,pimc_top)/6_final.spef),)
FLAT_TOP_NETLIST ?= $(call flat_results,pimc_top)/6_final.v
FLAT_TOP_SPEF ?= $(call flat_results,pimc_top)/6_final.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_VIEW)/$(FLAT_TOP_STEM).v
FLAT_TOP_SPEF ?= $(FLAT_TOP_VIEW)/$(FLAT_TOP_STEM).spef
endif

# A laypnr session in the stock flow's environment of the top, which gives the platform's
# Liberty lists; $(1) is the session's folder, $(2) the log's name, $(3) the script's variables.
# These go on the inner make's command line, where they win over the ones that MAKEFLAGS
# brings from the outer one.
flat_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pimc_top/config.mk \
  OPENROAD_EXE=$(FLAT_EXE) \
  NUM_CORES=$(FLAT_THREADS) \
  WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1) REPORTS_DIR=$(1) OBJECTS_DIR=$(1) \
  $(3) run RUN_SCRIPT=$(FLAT_SCRIPT) RUN_LOG_NAME_STEM=$(2)

.PHONY: flat-timing flat-views flat-top-view clean-flat

$(FLAT_TOP_VIEW)/$(FLAT_TOP_STEM).spef: $(FLAT_TOP_DB) $(FLAT_SCRIPT)
	mkdir -p $(FLAT_TOP_VIEW)
	$(call flat_session,$(FLAT_TOP_VIEW),$(FLAT_TOP_STEM)_view,CORNERS=slow FLAT_VIEW_DB=$< \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_VIEW)/$(FLAT_TOP_STEM).v FLAT_TOP_SPEF=$@.part)
	test -s $(FLAT_TOP_VIEW)/$(FLAT_TOP_STEM).v
	mv $@.part $@

$(FLAT_TOP_VIEW)/$(FLAT_TOP_STEM).v: $(FLAT_TOP_VIEW)/$(FLAT_TOP_STEM).spef
	test -s $@

flat-top-view: $(FLAT_TOP_SPEF)

# One session for each mode and corner, on its own pinned threads, so that make -j 2 runs two
# side by side. A mode with a file of its own for flat timing (pimc_flat.MODE.sdc) reads it
# after the top's. $(1) is the mode, $(2) the corner, $(3) the folder, $(4) the partitions' files
# and $(5) the variables that name them.
define flat_run
$(3)/$(1)_$(2)/summary.txt: $(FLAT_SCRIPT) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(4) \
    $(CURDIR)/constraints/pimc_top.$(1).sdc $(FLAT_SDC_SHARED) $(wildcard $(CURDIR)/constraints/pimc_flat.$(1).sdc)
	rm -rf $(3)/$(1)_$(2)
	mkdir -p $(3)/$(1)_$(2)
	{ echo "commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- constraints flow/scripts/flat_timing.tcl || echo ' with local changes')"; \
	  for file in $$(filter-out $(FLAT_SCRIPT),$$^) $(if $(filter $(FLAT_TOP_VIEW)/%,$(FLAT_TOP_NETLIST)),$(FLAT_TOP_DB)); do \
	    echo "$$$$(sha256sum $$$$file | cut -c1-16) $$$$(date -u -r $$$$file +%FT%TZ) $$$$file"; \
	  done; } > $(3)/$(1)_$(2)/inputs.txt
	/usr/bin/time -f 'wall_s %e\npeak_rss_kb %M' -o $(3)/$(1)_$(2)/time.txt \
	  $(call flat_session,$(3)/$(1)_$(2),flat,FLAT_VIEW_DB= FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	    FLAT_OUT=$(3)/$(1)_$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $(5)) > /dev/null
	grep -q '^run_s ' $$@
endef

flat_partitions = $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_REF_NETLIST) $(FLAT_REF_SPEF)
flat_partition_variables = FLAT_LANE_LIB= FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_REF_NETLIST=$(FLAT_REF_NETLIST) FLAT_REF_SPEF=$(FLAT_REF_SPEF)
flat_views = $(FLAT_LANE_VIEWS)/pimc_lane_$(call flat_view_corner,$(1)).lib \
  $(FLAT_REF_VIEWS)/pimc_ref_$(call flat_view_corner,$(1)).lib
flat_view_variables = FLAT_LANE_LIB=$(word 1,$(call flat_views,$(1))) FLAT_REF_LIB=$(word 2,$(call flat_views,$(1)))

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_run,$(mode),$(corner),$(FLAT_DIR),$(flat_partitions),$(flat_partition_variables)))\
  $(eval $(call flat_run,$(mode),$(corner),$(FLAT_DIR)/views,$(call flat_views,$(corner)),$(call flat_view_variables,$(corner))))))

flat_summaries = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner)/summary.txt))

# One line for each mode and corner
flat_table = \
  echo "top: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"; \
  printf '%-6s %-6s %10s %12s %8s %10s %12s %8s %8s %8s\n' mode corner setup_wns setup_tns failing \
    hold_wns hold_tns failing wall_s peak_gb; \
  for summary in $(1); do \
    awk '{ value[$$1] = $$2 } END { \
      printf "%-6s %-6s %10.1f %12.1f %8d %10.1f %12.1f %8d %8.1f %8.1f\n", value["mode"], value["corner"], \
        value["setup_wns_ps"], value["setup_tns_ps"], value["setup_failing_ends"], \
        value["hold_wns_ps"], value["hold_tns_ps"], value["hold_failing_ends"], \
        value["wall_s"], value["peak_rss_kb"] / 1048576 }' $$summary $$(dirname $$summary)/time.txt; \
  done

# The target fails on any end that misses, in any mode and corner, and in func on either
# side of core_clk_out's window against the south-edge registers' mean
flat_verdict = awk '$$1 == "mode" { mode[FILENAME] = $$2 } \
  $$1 ~ /^(setup_wns|hold_wns|window_setup|window_hold)_ps$$/ { \
    if ($$2 !~ /^-?[0-9.]+$$/) { bad = 1; print FILENAME ": unparsed " $$0 } \
    else if ($$2 < 0) { bad = 1; print FILENAME ": " $$1 " " $$2 }; \
    if ($$1 ~ /^window/) windows[FILENAME]++; else found++ } \
  END { if (found != 2 * ARGC - 2) { bad = 1; print "flat timing: " found " of " 2 * ARGC - 2 " worst-slack lines found" }; \
    for (file in mode) if (mode[file] == "func" && windows[file] != 2) { bad = 1; print file ": no window of core_clk_out" }; \
    exit bad }' $(1)

flat-timing: $(call flat_summaries,$(FLAT_DIR))
	@$(call flat_table,$^)
	@$(call flat_verdict,$^)

flat-views: $(call flat_summaries,$(FLAT_DIR)/views)
	@$(call flat_table,$^)

clean-flat:
	rm -rf $(FLAT_DIR) $(FLAT_TOP_VIEW)

# The same sessions on the sign-off's own parasitics (FLAT_SIGNOFF_DIR/LEVEL/parasitics), which
# read the top's long clock branches up to 14.6 ps slower in hold than the layout's extraction
# (run top-12). The sign-off extracts once and writes that file for every corner, so one file
# serves both corners here, and the target fails where the corners' files differ or are missing.
FLAT_SIGNOFF_DIR ?= $(CURDIR)/build/signoff
flat_signoff_spef = $(FLAT_SIGNOFF_DIR)/$(1)/parasitics/SS.spef

.PHONY: flat-timing-signoff
flat-timing-signoff:
	@for level in pimc_top pimc_lane pimc_ref; do \
	  for corner in SS FF; do \
	    test -s $(FLAT_SIGNOFF_DIR)/$$level/parasitics/$$corner.spef || \
	      { echo "flat timing: no sign-off parasitics $(FLAT_SIGNOFF_DIR)/$$level/parasitics/$$corner.spef"; exit 1; }; \
	  done; \
	  cmp -s $(FLAT_SIGNOFF_DIR)/$$level/parasitics/SS.spef $(FLAT_SIGNOFF_DIR)/$$level/parasitics/FF.spef || \
	    { echo "flat timing: the sign-off's SS and FF parasitics of $$level differ, and this target reads one file for both"; exit 1; }; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)/signoff \
	  FLAT_TOP_NETLIST=$(call flat_results,pimc_top)/6_final.v FLAT_TOP_SPEF=$(call flat_signoff_spef,pimc_top) \
	  FLAT_LANE_SPEF=$(call flat_signoff_spef,pimc_lane) FLAT_REF_SPEF=$(call flat_signoff_spef,pimc_ref)
