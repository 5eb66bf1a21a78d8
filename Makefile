# Dabchick-PIMC build
#
#   make test       the landing checks (what CI runs)
#   make cases      regenerate the testbench's vector cases from the reference model
#   make sim        the testbench runs

SHELL := /bin/bash
.DEFAULT_GOAL := test

ROOT  := $(CURDIR)
BUILD := build
LEVELS := pimc_lane pimc_ref pimc_top

export PYTHONDONTWRITEBYTECODE := 1

include tools/tools.mk
-include model/model.mk

.PHONY: test

# The landing checks
test: | $(BUILD)
	bash scripts/checks.sh
