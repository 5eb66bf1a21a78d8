# Unit test of the reference partition against its model

ROOT     := $(abspath ../..)
BUILD    ?= $(ROOT)/build/ref/sim
CASES    := $(notdir $(wildcard $(ROOT)/tests/cases/ref_*))
THREADS  := 4

SOURCES  := $(ROOT)/rtl/pimc_pkg.sv \
            $(ROOT)/rtl/pimc_sram.sv \
            $(ROOT)/rtl/pimc_clock_gate.sv \
            $(wildcard $(ROOT)/rtl/ref/pimc_ref_*.sv) \
            $(ROOT)/rtl/pimc_ref.sv \
            sim_fakeram_256x128.sv \
            sim_icg.sv \
            tb_ref.sv

.PHONY: all cases cases-check clean
all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CASES)))

cases:
	python3 gen_ref_cases.py

# the committed cases must be exactly what the generator writes
cases-check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	python3 gen_ref_cases.py --out $(BUILD)/cases > $(BUILD)/cases.log
	set -e; for case in $(BUILD)/cases/ref_*; do diff -r $(ROOT)/tests/cases/$$(basename $$case) $$case; done
	set -e; for case in $(ROOT)/tests/cases/ref_*; do test -d $(BUILD)/cases/$$(basename $$case); done

$(BUILD)/Vtb_ref: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  -Wno-UNUSEDPARAM --top-module tb_ref -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_ref $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

# The check's verdict is its exit status, so it is not piped.
$(BUILD)/%.pass: $(BUILD)/Vtb_ref $(ROOT)/tests/cases/%/basis.hex $(ROOT)/tests/cases/%/events.hex check_ref.py \
  $(ROOT)/model/ref_model.py
	mkdir -p $(BUILD)/$*
	$(BUILD)/Vtb_ref +case=$(ROOT)/tests/cases/$* +log=$(BUILD)/$*/port.log \
	  $(if $(wildcard $(ROOT)/tests/cases/$*/answers.hex),+check) > $(BUILD)/$*/sim.log 2>&1 \
	  || (tail -5 $(BUILD)/$*/sim.log; exit 1)
	python3 check_ref.py $(BUILD)/$*/port.log > $(BUILD)/$*/check.log \
	  || { cat $(BUILD)/$*/check.log; exit 1; }
	tail -n 1 $(BUILD)/$*/check.log
	touch $@

clean:
	rm -rf $(BUILD)
