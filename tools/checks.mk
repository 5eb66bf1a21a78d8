# Layout checks of the project's own, beside the sign-off: the floorplan and layout rules on the
# routed DEF, the PLL's supply drop, and the bad inputs that each check must catch

.PHONY: check-pll-supply check-layout-bad

define check_layout_level
.PHONY: check-layout-$(1)
check-layout-$(1):
	python3 scripts/check_floorplan.py --level $(1) --def $$(call layout_results,$(1))/6_final.def --routed \
	  --config flow/$(1)/config.mk $$(LAYOUT_CHECK_LEFS_$(1))
endef
$(foreach level,pimc_lane pimc_ref pimc_top,$(eval $(call check_layout_level,$(level))))

# The top's routed database once there is one, and else its global route. The session reads
# the database and writes only into PLL_SUPPLY_DIR.
PLL_SUPPLY_DB ?= $(firstword $(wildcard $(call layout_results,pimc_top)/6_final.odb) $(call layout_results,pimc_top)/5_1_grt.odb)
PLL_SUPPLY_DIR ?= $(CURDIR)/build/pll_supply
check-pll-supply:
	$(call layout_flow,pimc_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/pll_supply.tcl RUN_LOG_NAME_STEM=pll_supply \
	  CORNERS=typical PIMC_LIMITS=$(CURDIR)/signoff/pimc_top.limits.toml PIMC_PLL_DB=$(PLL_SUPPLY_DB) \
	  RESULTS_DIR=$(PLL_SUPPLY_DIR) LOG_DIR=$(PLL_SUPPLY_DIR) REPORTS_DIR=$(PLL_SUPPLY_DIR) OBJECTS_DIR=$(PLL_SUPPLY_DIR)

LAYOUT_BAD_DIR ?= $(CURDIR)/build/layout_bad
check-layout-bad:
	LAYOUT_BAD_DIR=$(LAYOUT_BAD_DIR) PLL_SUPPLY_DB=$(PLL_SUPPLY_DB) scripts/check_layout_bad.sh
