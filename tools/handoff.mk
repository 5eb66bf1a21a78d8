# Hand-off of the hard block: the routed views of every level in build/handoff

HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_WORK = $(CURDIR)/build/h5
HANDOFF_EXE ?= $(shell command -v laypnr)
HANDOFF_STA ?= $(shell command -v sta)
HANDOFF_THREADS = 4
HANDOFF_CORNERS = ss tt ff
HANDOFF_LEVELS = pimc_top $(LAYOUT_PARTITIONS)
HANDOFF_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
HANDOFF_PLL_FILES = views/pimc_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/pimc_pll_$(corner).lib) \
  rtl/pimc_pll.sv tb/pimc_pll_model.sv
HANDOFF_SDC = constraints/pimc_top.func.sdc constraints/pimc_top.shift.sdc constraints/pimc_common.sdc
HANDOFF_ALLOW_STALE ?=

handoff_flow_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))
# The routed databases are named with a /./ in their path, which make does not fold into the
# layout's own targets, so the hand-off reads them as plain files and never lays out
handoff_results = $(CURDIR)/build/flow/./$(1)/results
handoff_abstract = $(CURDIR)/build/flow/./$(1)/abstract
handoff_views = $(HANDOFF_WORK)/views
handoff_timing = $(HANDOFF_WORK)/timing

# Question mode
# The layout's stamp rules run under make -n and rewrite a stamp whose inputs changed. With
# HANDOFF_QUESTION=1 each stamp rule works on a copy of its stamp under build/h5 instead, so
# asking whether a routed database is current writes nothing into the layout's folders. A
# changed copy prints its "changed" line, which the question below counts as stale.
handoff_stamp_copy = $(HANDOFF_WORK)/question/$(patsubst $(CURDIR)/%,%,$(abspath $(1)))
ifeq ($(HANDOFF_QUESTION),1)
override content_stamp = : stamp copy; mkdir -p $(dir $(call handoff_stamp_copy,$(1))) && rm -f $(call handoff_stamp_copy,$(1)) \
  && { test ! -e $(1) || cp -p $(1) $(call handoff_stamp_copy,$(1)); } \
  && python3 -c "$$CONTENT_STAMP_PY" $(call handoff_stamp_copy,$(1)) $(2) $(3)
endif

.PHONY: handoff handoff-question handoff-files handoff-timing clean-handoff

# A level is current when make -n of its last layout target would run nothing: no stamp of
# its stages or of synthesis changed, and no result is older than what it is made from.
# The top's target reaches the partitions' abstracts, so a stale partition shows there too.
handoff-question:
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/question.txt
	@stale=0; for level in $(HANDOFF_LEVELS); do \
	  target=$$(case $$level in pimc_top) echo final-$$level;; *) echo abstract-$$level;; esac); \
	  $(MAKE) -n --no-print-directory HANDOFF_QUESTION=1 $$target > $(HANDOFF_WORK)/question_$$level.log 2>&1; \
	  status=$$?; \
	  grep -v -e '^: stamp copy;' -e "Nothing to be done for '$$target'" -e "'$$target' is up to date" \
	    $(HANDOFF_WORK)/question_$$level.log | sed 's|$(HANDOFF_WORK)/question/||; s|build/h5/question/||' > $(HANDOFF_WORK)/question_$$level.txt; \
	  if [ $$status -ne 0 ] || [ -s $(HANDOFF_WORK)/question_$$level.txt ]; then \
	    stale=1; echo "$$level stale" >> $(HANDOFF_WORK)/question.txt; \
	    echo "handoff: $$level is stale against the checkout (make -n $$target would redo it):"; \
	    grep -E ': (changed|new|first stamp)|not made yet|is missing|No rule' $(HANDOFF_WORK)/question_$$level.txt | head -n 8 | sed 's/^/  /'; \
	    echo "  and $$(grep -c -v -E ': (changed|new|first stamp)' $(HANDOFF_WORK)/question_$$level.txt) commands of the layout ($(HANDOFF_WORK)/question_$$level.txt)"; \
	  else \
	    echo "$$level current" >> $(HANDOFF_WORK)/question.txt; \
	    echo "handoff: $$level is current"; \
	  fi; \
	done; \
	if [ $$stale -ne 0 ] && [ "$(HANDOFF_ALLOW_STALE)" != 1 ]; then \
	  echo "handoff: lay out the stale levels again first (HANDOFF_ALLOW_STALE=1 builds a draft marked stale)"; exit 1; fi

# The hand-off asks first, then builds, so that nothing is copied from a stale database
handoff:
	+@$(MAKE) --no-print-directory handoff-question
	+@$(MAKE) --no-print-directory handoff-files

# Top's timing views and LEF
# One session a corner, each with its own corner's libraries loaded. The slow session also
# writes the LEF abstracts, and two short sessions write each mode's constraints as read.
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pimc_top/config.mk \
  NUM_CORES=$(HANDOFF_THREADS) \
  WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1) REPORTS_DIR=$(1) OBJECTS_DIR=$(1) \
  $(3) run RUN_LOG_NAME_STEM=$(2)

handoff_top_inputs = $(call handoff_results,pimc_top)/6_final.odb $(call handoff_results,pimc_top)/6_final.spef \
  $(CURDIR)/flow/scripts/handoff_top_views.tcl $(addprefix $(CURDIR)/,$(HANDOFF_SDC)) \
  $(foreach level,$(LAYOUT_PARTITIONS),$(call handoff_abstract,$(level))/$(level)_$(call handoff_flow_corner,$(1)).lib) \
  $(CURDIR)/views/pimc_pll_$(1).lib

define handoff_view_corner
$(handoff_views)/pimc_top_$(1).model.lib $(handoff_views)/pimc_top_$(1).core_arcs.tsv \
  $(if $(filter ss,$(1)),$(handoff_views)/pimc_top.blocked.lef $(handoff_views)/pimc_top.shapes.lef) &: $(call handoff_top_inputs,$(1))
	mkdir -p $(handoff_views)
	$(call handoff_session,$(handoff_views),views_$(1),OPENROAD_EXE=$(HANDOFF_EXE) CORNERS=$(call handoff_flow_corner,$(1)) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_top_views.tcl HANDOFF_OUT=$(handoff_views) HANDOFF_CORNER=$(1) \
	  HANDOFF_DB=$(call handoff_results,pimc_top)/6_final.odb HANDOFF_SPEF=$(call handoff_results,pimc_top)/6_final.spef) > /dev/null
	test -s $(handoff_views)/pimc_top_$(1).core_arcs.tsv

$(HANDOFF_DIR)/pimc_top/pimc_top_$(1).lib: $(handoff_views)/pimc_top_$(1).model.lib $(handoff_views)/pimc_top_$(1).core_arcs.tsv \
    scripts/handoff_views.py
	mkdir -p $$(@D)
	python3 scripts/handoff_views.py liberty --model $$< --arcs $(handoff_views)/pimc_top_$(1).core_arcs.tsv --corner $(1) \
	  --drop-clock-tree --output $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_corner,$(corner))))

$(HANDOFF_DIR)/pimc_top/pimc_top.lef: $(handoff_views)/pimc_top.blocked.lef $(handoff_views)/pimc_top.shapes.lef scripts/handoff_views.py
	mkdir -p $(@D)
	python3 scripts/handoff_views.py lef --blocked $< --shapes $(handoff_views)/pimc_top.shapes.lef --output $@

define handoff_written_sdc
$(HANDOFF_DIR)/sdc/pimc_top.$(1).written.sdc: $(call handoff_results,pimc_top)/6_final.odb $(call handoff_results,pimc_top)/6_final.spef \
    $(CURDIR)/flow/scripts/handoff_top_views.tcl $(addprefix $(CURDIR)/,$(HANDOFF_SDC))
	mkdir -p $$(@D) $(handoff_views)
	$(call handoff_session,$(handoff_views),sdc_$(1),OPENROAD_EXE=$(HANDOFF_EXE) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_top_views.tcl HANDOFF_OUT=$(handoff_views) HANDOFF_CORNER=ss \
	  HANDOFF_MODE=$(1) HANDOFF_SDC_OUT=$$@.part \
	  HANDOFF_DB=$(call handoff_results,pimc_top)/6_final.odb HANDOFF_SPEF=$(call handoff_results,pimc_top)/6_final.spef) > /dev/null
	mv $$@.part $$@
endef
$(foreach mode,func shift,$(eval $(call handoff_written_sdc,$(mode))))

# GDS with the black boxes filled: the SRAMs by their abstract, the PLL by its footprint
$(HANDOFF_DIR)/pimc_top/pimc_top.gds: $(call handoff_results,pimc_top)/6_final.gds views/pimc_pll.lef scripts/handoff_views.py
	mkdir -p $(@D)
	python3 scripts/handoff_views.py gds --input $< --lef $(HANDOFF_SRAM_LEF) views/pimc_pll.lef \
	  --fill fakeram_256x128 pimc_pll --output $@

define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_results,$(1))/6_final.gds scripts/handoff_views.py
	mkdir -p $$(@D)
	python3 scripts/handoff_views.py gds --input $$< --lef $(HANDOFF_SRAM_LEF) --fill fakeram_256x128 --output $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(call handoff_abstract,$(1))/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_supply_pieces.lef: $(call handoff_abstract,$(1))/$(1)_supply_pieces.lef
	mkdir -p $$(@D)
	cp $$< $$@

endef

# $(1) level, $(2) corner
define handoff_partition_view
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(call handoff_abstract,$(1))/$(1)_$(call handoff_flow_corner,$(2)).lib
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call handoff_partition,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_partition_view,$(level),$(corner)))))

# Netlist and parasitics of every level. The kit has one set of extraction rules, so one
# extraction serves every corner, and the corners' files are links to it.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_results,$(1))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_ss.spef: $(call handoff_results,$(1))/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@
	ln -f $$@ $(HANDOFF_DIR)/$(1)/$(1)_tt.spef
	ln -f $$@ $(HANDOFF_DIR)/$(1)/$(1)_ff.spef
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The PLL's views are the block's own stand-ins for the clocking team's
define handoff_pll_file
$(HANDOFF_DIR)/pimc_pll/$(notdir $(1)): $(1)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach file,$(HANDOFF_PLL_FILES),$(eval $(call handoff_pll_file,$(file))))

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

handoff_files = \
  $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).gds $(level)/$(level).lef $(level)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib $(level)/$(level)_$(corner).spef)) \
  $(foreach level,$(LAYOUT_PARTITIONS),$(level)/$(level)_supply_pieces.lef) \
  $(addprefix pimc_pll/,$(notdir $(HANDOFF_PLL_FILES))) \
  $(addprefix sdc/,$(notdir $(HANDOFF_SDC))) sdc/pimc_top.func.written.sdc sdc/pimc_top.shift.written.sdc

handoff_manifest = python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --question $(HANDOFF_WORK)/question.txt \
  --sram-lef $(HANDOFF_SRAM_LEF) $(handoff_files)

handoff-files: $(addprefix $(HANDOFF_DIR)/,$(filter-out %_tt.spef %_ff.spef,$(handoff_files)))
	$(handoff_manifest)

# Top's view against the routed top
# sta on the routed netlist and parasitics with the partitions as their views, against sta
# on the top's own view as one cell, at each corner, from the same clock pins
handoff_timing_session = $(call handoff_session,$(handoff_timing),$(1)_$(2),OPENROAD_EXE=$(HANDOFF_STA) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_view_timing.tcl HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_OUT=$(handoff_timing)/$(1)_$(2).tsv.part HANDOFF_FLOW=$(CURDIR)/build/flow/. \
  HANDOFF_NETLIST=$(call handoff_results,pimc_top)/6_final.v HANDOFF_SPEF=$(call handoff_results,pimc_top)/6_final.spef \
  HANDOFF_VIEW=$(HANDOFF_DIR)/pimc_top/pimc_top_$(2).lib HANDOFF_WRAPPER=$(handoff_timing)/wrapper.v)

$(handoff_timing)/wrapper.v: $(call handoff_results,pimc_top)/6_final.v scripts/handoff_views.py
	mkdir -p $(@D)
	python3 scripts/handoff_views.py wrapper --netlist $< --top pimc_top --output $@

define handoff_timing_corner
$(handoff_timing)/routed_$(1).tsv: $(call handoff_results,pimc_top)/6_final.v $(call handoff_results,pimc_top)/6_final.spef \
    $(CURDIR)/flow/scripts/handoff_view_timing.tcl $(addprefix $(CURDIR)/,$(HANDOFF_SDC)) \
    $(foreach level,$(LAYOUT_PARTITIONS),$(call handoff_abstract,$(level))/$(level)_$(call handoff_flow_corner,$(1)).lib)
	mkdir -p $$(@D)
	$$(call handoff_timing_session,routed,$(1)) > /dev/null
	mv $$@.part $$@

$(handoff_timing)/view_$(1).tsv: $(HANDOFF_DIR)/pimc_top/pimc_top_$(1).lib $(handoff_timing)/wrapper.v \
    $(CURDIR)/flow/scripts/handoff_view_timing.tcl
	mkdir -p $$(@D)
	$$(call handoff_timing_session,view,$(1)) > /dev/null
	mv $$@.part $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_corner,$(corner))))

# Asked and built like the hand-off itself, whose manifest then lists the comparison too
handoff-timing:
	+@$(MAKE) --no-print-directory handoff
	+@$(MAKE) --no-print-directory handoff-timing-files

.PHONY: handoff-timing-files
handoff-timing-files: $(foreach corner,$(HANDOFF_CORNERS),$(handoff_timing)/routed_$(corner).tsv $(handoff_timing)/view_$(corner).tsv)
	python3 scripts/handoff_compare.py --folder $(handoff_timing) --corners $(HANDOFF_CORNERS) \
	  --output $(HANDOFF_DIR)/pimc_top/view_timing.txt
	$(handoff_manifest)

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(handoff_views) $(handoff_timing) $(HANDOFF_WORK)/question*
