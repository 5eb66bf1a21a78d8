# Dabchick-PIMC build
#
#   make test       the landing checks (what CI runs)
#   make signoff    every level from a clean checkout to GDS, then the sign-off runs and our own checks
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

.PHONY: test signoff lock-check design-check

$(BUILD):
	mkdir -p $(BUILD)

lock-check: | $(BUILD)
	signoff lock

# sources and bench of every level
design-check: | $(BUILD)
	set -e; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff-ci/$$level-function; \
	done
