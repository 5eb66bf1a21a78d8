# Flat timing: laypnr sessions of flow/scripts/flat_timing.tcl, one for each mode and corner

FLAT_EXE ?= $(shell command -v laypnr)
FLAT_THREADS = 4
FLAT_MODES = func shift
FLAT_CORNERS = ss ff
FLAT_DIR = $(CURDIR)/build/flat
FLAT_SCRIPT = $(CURDIR)/flow/scripts/flat_timing.tcl

flat_results = $(CURDIR)/build/flow/$(1)/results
FLAT_LANE_NETLIST ?= $(call flat_results,pimc_lane)/6_final.v
FLAT_LANE_SPEF ?= $(call flat_results,pimc_lane)/6_final.spef
FLAT_REF_NETLIST ?= $(call flat_results,pimc_ref)/6_final.v
FLAT_REF_SPEF ?= $(call flat_results,pimc_ref)/6_final.spef

# The top's routed netlist and parasitics once it is extracted, and until then its netlist
# and estimated parasitics from the global-route database
FLAT_TOP_VIEW = $(CURDIR)/build/h4/pimc_top
FLAT_TOP_DB ?= $(call flat_results,pimc_top)/5_1_grt.odb
ifneq ($(wildcard $(call flat_results,pimc_top)/6_final.spef),)
FLAT_TOP_NETLIST ?= $(call flat_results,pimc_top)/6_final.v
FLAT_TOP_SPEF ?= $(call flat_results,pimc_top)/6_final.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_VIEW)/$(basename $(notdir $(FLAT_TOP_DB))).v
FLAT_TOP_SPEF ?= $(FLAT_TOP_VIEW)/$(basename $(notdir $(FLAT_TOP_DB))).spef
endif

# A laypnr session in the stock flow's environment of the top, which gives the platform's
# Liberty lists; $(1) is the session's folder, $(2) the log's name
flat_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pimc_top/config.mk \
  OPENROAD_EXE=$(FLAT_EXE) \
  NUM_CORES=$(FLAT_THREADS) \
  WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1) REPORTS_DIR=$(1) OBJECTS_DIR=$(1) \
  run RUN_SCRIPT=$(FLAT_SCRIPT) RUN_LOG_NAME_STEM=$(2)

.PHONY: flat-timing flat-top-view clean-flat

$(FLAT_TOP_VIEW)/%.spef: $(call flat_results,pimc_top)/%.odb $(FLAT_SCRIPT)
	mkdir -p $(FLAT_TOP_VIEW)
	FLAT_TOP_DB=$< FLAT_TOP_NETLIST=$(FLAT_TOP_VIEW)/$*.v FLAT_TOP_SPEF=$@.part \
	  $(call flat_session,$(FLAT_TOP_VIEW),$*_view) CORNERS=slow
	test -s $(FLAT_TOP_VIEW)/$*.v
	mv $@.part $@

$(FLAT_TOP_VIEW)/%.v: $(FLAT_TOP_VIEW)/%.spef
	test -s $@

flat-top-view: $(FLAT_TOP_SPEF)

# One session for each mode and corner. Each runs on its own pinned threads, so that make -j 2
# runs two side by side.
define flat_run
$(FLAT_DIR)/$(1)_$(2)/summary.txt: $(FLAT_SCRIPT) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
    $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_REF_NETLIST) $(FLAT_REF_SPEF) \
    $(CURDIR)/constraints/pimc_top.$(1).sdc $(CURDIR)/constraints/pimc_common.sdc \
    $(CURDIR)/constraints/pimc_sram_derate.sdc
	rm -rf $(FLAT_DIR)/$(1)_$(2)
	mkdir -p $(FLAT_DIR)/$(1)_$(2)
	{ echo "commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- constraints flow/scripts/flat_timing.tcl || echo ' with local changes')"; \
	  for file in $$(filter-out $(FLAT_SCRIPT),$$^) $(if $(filter $(FLAT_TOP_VIEW)/%,$(FLAT_TOP_NETLIST)),$(FLAT_TOP_DB)); do \
	    echo "$$$$(sha256sum $$$$file | cut -c1-16) $$$$(date -u -r $$$$file +%FT%TZ) $$$$file"; \
	  done; } > $(FLAT_DIR)/$(1)_$(2)/inputs.txt
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_REF_NETLIST=$(FLAT_REF_NETLIST) FLAT_REF_SPEF=$(FLAT_REF_SPEF) \
	  /usr/bin/time -f 'wall_s %e\npeak_rss_kb %M' -o $(FLAT_DIR)/$(1)_$(2)/time.txt \
	  $(call flat_session,$(FLAT_DIR)/$(1)_$(2),flat) > /dev/null
	grep -q '^run_s ' $$@

.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(FLAT_DIR)/$(1)_$(2)/summary.txt
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

FLAT_SUMMARIES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/summary.txt))

flat-timing: $(FLAT_SUMMARIES)
	@echo "top: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"
	@printf '%-6s %-6s %10s %12s %8s %10s %12s %8s %8s %8s\n' mode corner setup_wns setup_tns failing hold_wns hold_tns failing wall_s peak_gb
	@for summary in $(FLAT_SUMMARIES); do \
	  awk '{ value[$$1] = $$2 } END { \
	    printf "%-6s %-6s %10.1f %12.1f %8d %10.1f %12.1f %8d %8.1f %8.1f\n", value["mode"], value["corner"], \
	      value["setup_wns_ps"], value["setup_tns_ps"], value["setup_failing_ends"], \
	      value["hold_wns_ps"], value["hold_tns_ps"], value["hold_failing_ends"], \
	      value["wall_s"], value["peak_rss_kb"] / 1048576 }' $$summary $$(dirname $$summary)/time.txt; \
	done

clean-flat:
	rm -rf $(FLAT_DIR) $(FLAT_TOP_VIEW)
