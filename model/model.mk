# Vector cases for the top-level testbench, written by the reference model

.PHONY: cases cases-check

cases:
	mkdir -p $(BUILD)/model
	set -o pipefail; python3 model/make_cases.py | tee $(BUILD)/model/make_cases.log

# the committed cases must be exactly what the model writes
cases-check:
	rm -rf $(BUILD)/model/cases
	mkdir -p $(BUILD)/model/cases
	python3 model/make_cases.py --self-test --out $(BUILD)/model/cases > $(BUILD)/model/cases-check.log
	set -e; for case in $(BUILD)/model/cases/*; do diff -r tests/cases/$$(basename $$case) $$case; done
