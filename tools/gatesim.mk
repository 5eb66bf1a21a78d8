# Gate-level simulation of the layout netlists in poppy, four-state and without timing:
# scan shift through every chain (make scan-shift) and the reset runs from X (make netlist-fourstate)
#
# Each level takes its routed netlist (results/6_final.v) where there is one and no database of
# the layout is newer, and else a netlist written from its newest layout database. GATESIM_NETLIST_pimc_top=FILE (or _pimc_lane, _pimc_ref)
# names another.

GATESIM_DIR := $(BUILD)/h3
GATESIM_THREADS := 4
GATESIM_TIMEOUT := 1800
GATESIM_SEED := 1
GATESIM_FLOW := $(BUILD)/flow
GATESIM_LAYOUT_EXE ?= $(or $(LAYOUT_EXE),$(shell command -v laypnr))
GATESIM_OPTIONS = --threads 1 --build-threads $(GATESIM_THREADS) -nospecify

# Cell models: the kit has them for its RVT cells only. The LVT and SLVT cells have the same
# functions, so copies of the RVT models renamed at run time stand in for them.
GATESIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_CELLS_RVT := $(sort $(wildcard $(GATESIM_CELL_DIR)/asap7sc7p5t_*.v))
GATESIM_CELLS := $(GATESIM_CELLS_RVT) $(GATESIM_DIR)/cells/asap7_L.v $(GATESIM_DIR)/cells/asap7_SL.v
GATESIM_SRAM := tests/ref/sim_fakeram_256x128.sv
GATESIM_PLL := tb/pimc_pll_model.sv

$(GATESIM_DIR)/cells/asap7_%.v: $(GATESIM_CELLS_RVT)
	@test -n "$(GATESIM_CELLS_RVT)" || { echo "FAIL no cell models in $(GATESIM_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(GATESIM_CELLS_RVT) > $@

# Netlists
gatesim_results = $(GATESIM_FLOW)/$(1)/results
gatesim_stages := 3_place 4_cts 5_1_grt 5_2_route 5_route 6_1_fill 6_final
gatesim_database = $(lastword $(wildcard $(foreach stage,$(gatesim_stages),$(call gatesim_results,$(1))/$(stage).odb)))
gatesim_final = $(shell final=$(call gatesim_results,$(1))/6_final.v; database=$(call gatesim_database,$(1)); \
  [ -f $$final ] && ! [ "$$database" -nt $$final ] && echo $$final)
gatesim_netlist = $(or $(GATESIM_NETLIST_$(1)),$(call gatesim_final,$(1)),$(GATESIM_DIR)/$(1)/netlist.v)
gatesim_chains = $(GATESIM_FLOW)/$(1)/reports/scan_chains.txt

# The flow's run target ends in tee, so only the written file tells that the session worked.
define gatesim_level
$(GATESIM_DIR)/$(1)/netlist.v: $(call gatesim_database,$(1)) tests/gate/write_netlist.tcl
	@test -n "$(call gatesim_database,$(1))" || { echo "FAIL no layout database of $(1)"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/$(1)
	rm -f $$@
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  OPENROAD_EXE=$(GATESIM_LAYOUT_EXE) \
	  NUM_CORES=$(GATESIM_THREADS) \
	  WORK_HOME=$(CURDIR)/$(GATESIM_DIR)/$(1)/flow \
	  RESULTS_DIR=$(CURDIR)/$(GATESIM_DIR)/$(1)/flow/results \
	  LOG_DIR=$(CURDIR)/$(GATESIM_DIR)/$(1)/flow/logs \
	  REPORTS_DIR=$(CURDIR)/$(GATESIM_DIR)/$(1)/flow/reports \
	  OBJECTS_DIR=$(CURDIR)/$(GATESIM_DIR)/$(1)/flow/objects \
	  run RUN_SCRIPT=$(CURDIR)/tests/gate/write_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  GATESIM_DATABASE=$(abspath $(call gatesim_database,$(1))) GATESIM_NETLIST=$(abspath $$@) > $(GATESIM_DIR)/$(1)/netlist.log 2>&1
	@test -s $$@ || { tail -n 20 $(GATESIM_DIR)/$(1)/netlist.log; echo "FAIL no netlist written from $(call gatesim_database,$(1))"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gatesim_level,$(level))))

# A run passes when it exits 0, its last line from the bench is BENCH PASS and no line
# reports a failure. The simulator's own closing lines start with "- ".
gatesim_verdict = if [ "$$status" != 0 ] || grep -qE 'BENCH FAIL|error:|Assertion failed' $(1) || \
    [ "$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -n 1)" != "BENCH PASS" ]; then \
    echo "FAIL $(2) $$elapsed s ($(1))"; failed=$$((failed + 1)); \
  else echo "pass $(2) $$elapsed s"; passed=$$((passed + 1)); fi

# One run: FILE.f, top, extra arguments, log, name
gatesim_run = start=$$(date +%s.%N); \
  timeout $(GATESIM_TIMEOUT) poppy sim $(GATESIM_OPTIONS) -f $(1) --top $(2) $(3) > $(4) 2>&1; status=$$?; \
  elapsed=$$(printf '%.1f' "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
  grep -hE '^(SCAN|RESET|CHECK)' $(4) || true; \
  $(call gatesim_verdict,$(4),$(5))

#
# Scan shift
#

GATESIM_SCAN_DIR := $(GATESIM_DIR)/scan
GATESIM_MAX_CHAIN := $(shell sed -n 's/^export PIMC_MAX_CHAIN *= *//p' flow/common.mk)
GATESIM_SCAN_BENCH := tests/scan/scan_chain_check.sv
GATESIM_SCAN_NETLISTS_pimc_lane = $(call gatesim_netlist,pimc_lane)
GATESIM_SCAN_NETLISTS_pimc_ref = $(call gatesim_netlist,pimc_ref)
GATESIM_SCAN_NETLISTS_pimc_top = $(GATESIM_PLL) $(call gatesim_netlist,pimc_lane) $(call gatesim_netlist,pimc_ref) \
  $(call gatesim_netlist,pimc_top)
gatesim_scan_top = scan_$(patsubst pimc_%,%,$(1))_tb

.PHONY: scan-shift scan-shift-bad $(addprefix scan-shift-,$(LEVELS)) gatesim-force
gatesim-force:

# Expected lengths from each layout's chain report. The top's buses give bits 4k to 4k + 3
# to lane k and 16 to 18 to u_ref, and its own chains keep their port numbers.
gatesim_count = awk -v base=$(2) '{count[$$1]++} END {for (chain in count) print base + chain, count[chain]}' $(1)

$(GATESIM_SCAN_DIR)/pimc_lane.lengths: $(call gatesim_chains,pimc_lane)
$(GATESIM_SCAN_DIR)/pimc_ref.lengths: $(call gatesim_chains,pimc_ref)
$(GATESIM_SCAN_DIR)/pimc_lane.lengths $(GATESIM_SCAN_DIR)/pimc_ref.lengths:
	@mkdir -p $(@D)
	@$(call gatesim_count,$<,0) | sort -n | awk '{printf "+scan_length%d=%d\n", $$1, $$2}' > $@
	@echo "+scan_max_length=$(GATESIM_MAX_CHAIN)" >> $@

$(GATESIM_SCAN_DIR)/pimc_top.lengths: $(foreach level,$(LEVELS),$(call gatesim_chains,$(level)))
	@mkdir -p $(@D)
	@{ for lane in 0 1 2 3; do $(call gatesim_count,$(call gatesim_chains,pimc_lane),$$((4 * lane))); done; \
	  $(call gatesim_count,$(call gatesim_chains,pimc_ref),16); \
	  $(call gatesim_count,$(call gatesim_chains,pimc_top),0); } | sort -n | awk '{printf "+scan_length%d=%d\n", $$1, $$2}' > $@
	@echo "+scan_max_length=$(GATESIM_MAX_CHAIN)" >> $@

# file lists, rewritten only when they change
$(GATESIM_SCAN_DIR)/%.f: gatesim-force $(GATESIM_CELLS)
	@mkdir -p $(@D)
	@printf '%s\n' rtl/pimc_pkg.sv $(GATESIM_CELLS) $(GATESIM_SRAM) $(GATESIM_SCAN_NETLISTS_$*) \
	  $(GATESIM_SCAN_BENCH) tests/scan/$(call gatesim_scan_top,$*).sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define gatesim_scan_level
scan-shift-$(1): $(GATESIM_SCAN_DIR)/$(1).f $(GATESIM_SCAN_DIR)/$(1).lengths $(GATESIM_SCAN_NETLISTS_$(1))
	@echo "scan shift of $(1) on $(GATESIM_SCAN_NETLISTS_$(1))"
	@passed=0; failed=0; \
	$$(call gatesim_run,$(GATESIM_SCAN_DIR)/$(1).f,$(call gatesim_scan_top,$(1)),--seed $(GATESIM_SEED) -f $(GATESIM_SCAN_DIR)/$(1).lengths,$(GATESIM_SCAN_DIR)/$(1).log,scan-shift-$(1)); \
	[ $$$$failed -eq 0 ]
endef
$(foreach level,$(LEVELS),$(eval $(call gatesim_scan_level,$(level))))

# Every level, each run reported even when one before it fails
scan-shift:
	@failed=0; for level in $(LEVELS); do $(MAKE) --no-print-directory scan-shift-$$level || failed=$$((failed + 1)); done; \
	echo "scan shift: $$failed of $(words $(LEVELS)) levels failed"; [ $$failed -eq 0 ]

# Shows the check failing on bad input: a copy of the lane's netlist with the scan inputs of
# two elements of chains 0 and 1 swapped, and the lane's own netlist with chain 0 expected one
# flop longer than it is. Each must fail, and for that reason.
GATESIM_BAD_DIR := $(GATESIM_SCAN_DIR)/bad
scan-shift-bad: $(GATESIM_SCAN_DIR)/pimc_lane.f $(GATESIM_SCAN_DIR)/pimc_lane.lengths
	@mkdir -p $(GATESIM_BAD_DIR)
	python3 tests/scan/swap_scan.py --netlist $(call gatesim_netlist,pimc_lane) --report $(call gatesim_chains,pimc_lane) \
	  --first 0:800 --second 1:800 --output $(GATESIM_BAD_DIR)/pimc_lane_swapped.v
	@sed 's|^$(call gatesim_netlist,pimc_lane)$$|$(GATESIM_BAD_DIR)/pimc_lane_swapped.v|' $(GATESIM_SCAN_DIR)/pimc_lane.f > $(GATESIM_BAD_DIR)/swapped.f
	@grep -q pimc_lane_swapped.v $(GATESIM_BAD_DIR)/swapped.f
	@awk -F= '/^\+scan_length0=/ {print $$1 "=" $$2 + 1; next} {print}' $(GATESIM_SCAN_DIR)/pimc_lane.lengths > $(GATESIM_BAD_DIR)/longer.lengths
	@passed=0; failed=0; \
	$(call gatesim_run,$(GATESIM_BAD_DIR)/swapped.f,scan_lane_tb,--seed $(GATESIM_SEED) -f $(GATESIM_SCAN_DIR)/pimc_lane.lengths,$(GATESIM_BAD_DIR)/swapped.log,swapped scan inputs); \
	$(call gatesim_run,$(GATESIM_SCAN_DIR)/pimc_lane.f,scan_lane_tb,--seed $(GATESIM_SEED) -f $(GATESIM_BAD_DIR)/longer.lengths,$(GATESIM_BAD_DIR)/longer.log,wrong expected length); \
	[ $$passed -eq 0 ] && [ $$failed -eq 2 ] \
	  && grep -q 'chain 0: scan_out repeats no delay' $(GATESIM_BAD_DIR)/swapped.log \
	  && grep -q 'chain 1: scan_out repeats no delay' $(GATESIM_BAD_DIR)/swapped.log \
	  && grep -qE 'chain 0: length [0-9]+, expected [0-9]+' $(GATESIM_BAD_DIR)/longer.log \
	  && echo "scan shift fails on both bad inputs, as it must" \
	  || { echo "FAIL the scan shift check did not fail as it must on bad input"; exit 1; }

#
# Four-state runs from X
#

# The short bring-up of each level, and at the top also the testbench's reset and register runs from
# designs/pimc_top.json with the netlists in place of the RTL. Each run's +seed is the
# simulator's seed too, and every run ends with +period_ns=10, as in the RTL runs.
GATESIM_X_DIR := $(GATESIM_DIR)/fourstate
GATESIM_BENCH_TESTS ?= reset_min core_reset apb_reset registers
GATESIM_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pimc_top.json"))["bench"]["files"]))')
GATESIM_BENCH_RUNS = $(shell python3 -c 'import json, sys; runs = json.load(open("designs/pimc_top.json"))["bench"]["plusargs"]; \
  print("\n".join(run for run in runs if any("+test=%s" % test in run.split() for test in sys.argv[1:])))' $(GATESIM_BENCH_TESTS) | tr ' ' '~')
GATESIM_X_NETLISTS_pimc_lane = $(call gatesim_netlist,pimc_lane)
GATESIM_X_NETLISTS_pimc_ref = $(call gatesim_netlist,pimc_ref)
GATESIM_X_NETLISTS_pimc_top = $(GATESIM_SCAN_NETLISTS_pimc_top)

.PHONY: netlist-fourstate $(addprefix netlist-fourstate-,$(LEVELS))

$(GATESIM_X_DIR)/%.f: gatesim-force $(GATESIM_CELLS)
	@mkdir -p $(@D)
	@printf '%s\n' rtl/pimc_pkg.sv $(GATESIM_CELLS) $(GATESIM_SRAM) $(GATESIM_X_NETLISTS_$*) \
	  tests/gate/known_watch.sv tests/gate/reset_$(patsubst pimc_%,%,$*)_tb.sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(GATESIM_X_DIR)/bench.f: gatesim-force $(GATESIM_CELLS)
	@mkdir -p $(@D)
	@printf '%s\n' rtl/pimc_pkg.sv $(GATESIM_CELLS) $(GATESIM_SRAM) $(GATESIM_X_NETLISTS_pimc_top) \
	  $(GATESIM_BENCH_FILES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define gatesim_x_level
netlist-fourstate-$(1): $(GATESIM_X_DIR)/$(1).f $(GATESIM_X_NETLISTS_$(1)) $(if $(filter pimc_top,$(1)),$(GATESIM_X_DIR)/bench.f)
	@echo "four-state runs of $(1) on $(GATESIM_X_NETLISTS_$(1))"
	@passed=0; failed=0; \
	$$(call gatesim_run,$(GATESIM_X_DIR)/$(1).f,reset_$(patsubst pimc_%,%,$(1))_tb,--seed $(GATESIM_SEED),$(GATESIM_X_DIR)/$(1).log,reset-$(1)); \
	$(if $(filter pimc_top,$(1)),for run in $$(GATESIM_BENCH_RUNS); do \
	  args=$$$$(echo $$$$run | tr '~' ' '); name=$$$$(echo $$$$run | tr -c 'a-zA-Z0-9_=\n' '_'); \
	  seed=$$$$(echo "$$$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  $$(call gatesim_run,$(GATESIM_X_DIR)/bench.f,pimc_tb,--seed $$$$seed $$$$args +period_ns=10,$(GATESIM_X_DIR)/$$$$name.log,$$$$args); \
	done;) \
	echo "$$$$passed passed, $$$$failed failed"; [ $$$$failed -eq 0 ]
endef
$(foreach level,$(LEVELS),$(eval $(call gatesim_x_level,$(level))))

netlist-fourstate:
	@failed=0; for level in $(LEVELS); do $(MAKE) --no-print-directory netlist-fourstate-$$level || failed=$$((failed + 1)); done; \
	echo "four-state runs: $$failed of $(words $(LEVELS)) levels failed"; [ $$failed -eq 0 ]
