# Testbench runs: Verilator (make sim) and the four-state simulator poppy (make sim-fourstate)
#
# The sources, bench files and runs come from designs/pimc_top.json, as the sign-off
# reads them. The PLL's model takes the place of its empty stub, and the SRAM and clock
# gate get behavioural models. SIM_RUNS='+test=align +test=lock' picks runs, each one
# line of plusargs. Every run ends with +period_ns=10, the reference clock's period.

SIM_DIR := $(BUILD)/sim
SIM_JOBS := 4
SIM_PERIOD := +period_ns=10
SIM_TIMEOUT := 300

sim_json = python3 -c 'import glob, json, sys; d = json.load(open("designs/pimc_top.json")); $(1)'
SIM_RTL := $(filter-out rtl/pimc_pll.sv,$(shell $(call sim_json,print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p)))))))
SIM_BENCH := $(shell $(call sim_json,print(" ".join(d["bench"]["files"]))))
SIM_MODELS := tb/pimc_pll_model.sv tests/ref/sim_fakeram_256x128.sv tests/ref/sim_icg.sv
SIM_RUNS ?= $(shell $(call sim_json,print("\n".join(d["bench"]["plusargs"]))) | tr ' ' '~')

SIM_VERILATOR_BIN := $(SIM_DIR)/verilator/pimc_tb

.PHONY: sim sim-build sim-fourstate FORCE

# rewritten only when the list changes, so that a new source file is picked up
# and an unchanged list does not force a rebuild
$(SIM_DIR)/files.f: FORCE | $(BUILD)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

sim-build: $(SIM_VERILATOR_BIN)

$(SIM_VERILATOR_BIN): $(SIM_DIR)/files.f $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS)
	rm -rf $(SIM_DIR)/verilator
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --threads 1 -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pimc_tb -Mdir $(SIM_DIR)/verilator/obj -o ../pimc_tb -f $(SIM_DIR)/files.f \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

# A run passes when its last line from the bench is BENCH PASS and no line reports a
# failure. The simulator's own closing lines start with "- " and are not the bench's.
sim_verdict = if grep -qE 'BENCH FAIL|%Error|Assertion failed|error:' $(1) || \
    [ "$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -n 1)" != "BENCH PASS" ]; then \
    echo "FAIL $$run $$elapsed s ($(1))"; failed=$$((failed + 1)); \
  else echo "pass $$run $$elapsed s"; passed=$$((passed + 1)); fi

sim: $(SIM_VERILATOR_BIN)
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_'); \
	  log=$(SIM_DIR)/verilator/$$name.log; start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) $(SIM_VERILATOR_BIN) $$args $(SIM_PERIOD) > $$log 2>&1; \
	  elapsed=$$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5); \
	  grep '^FIGURE' $$log || true; \
	  $(call sim_verdict,$$log); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The four-state runs take each run's +seed as the simulator's seed too.
sim-fourstate: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/fourstate
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(SIM_DIR)/fourstate/$$name.log; start=$$(date +%s.%N); \
	  timeout $(SIM_TIMEOUT) poppy sim --threads 1 --build-threads $(SIM_JOBS) -f $(SIM_DIR)/files.f \
	    --top pimc_tb --seed $${seed:-1} $$args $(SIM_PERIOD) > $$log 2>&1 || echo "exit $$?" >> $$log; \
	  elapsed=$$(echo "$$(date +%s.%N) - $$start" | bc | cut -c1-5); \
	  grep '^FIGURE' $$log || true; \
	  $(call sim_verdict,$$log); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
