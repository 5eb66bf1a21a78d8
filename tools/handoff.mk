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
HANDOFF_SIDES = early late
# A view may hide a check by this much against its routed layout, for the linear interpolation
# between the measured points of the views' tables and the two tools' delay calculation
HANDOFF_TOLERANCE = 2.0
# A folder of views to compare in place of the hand-off's own, in the hand-off's layout
# (LEVEL/LEVEL_CORNER_early.lib and _late.lib, or LEVEL/LEVEL_CORNER.lib for one view a corner)
HANDOFF_VIEWS_CHECK ?=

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

# Timing views
# One session a corner and level, each with its own corner's libraries loaded. Each session's
# view is written twice, with the early delays for hold and the late ones for setup, and with
# the checks in both. The top's slow session also writes the LEF abstracts, and two short
# sessions write each mode's constraints as read.
handoff_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(or $(4),pimc_top)/config.mk \
  NUM_CORES=$(HANDOFF_THREADS) \
  WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1) REPORTS_DIR=$(1) OBJECTS_DIR=$(1) \
  $(3) run RUN_LOG_NAME_STEM=$(2)

handoff_level_sdc = $(if $(filter pimc_top,$(1)),$(HANDOFF_SDC),constraints/$(1).func.sdc constraints/pimc_common.sdc \
  constraints/pimc_sram_derate.sdc)
handoff_top_inputs = $(call handoff_results,pimc_top)/6_final.odb $(call handoff_results,pimc_top)/6_final.spef \
  $(CURDIR)/flow/scripts/handoff_top_views.tcl $(CURDIR)/flow/scripts/handoff_port_arcs.tcl \
  $(addprefix $(CURDIR)/,$(HANDOFF_SDC)) \
  $(foreach level,$(LAYOUT_PARTITIONS),$(call handoff_abstract,$(level))/$(level)_$(call handoff_flow_corner,$(1)).lib) \
  $(CURDIR)/views/pimc_pll_$(1).lib

# $(1) level, $(2) corner, $(3) the session's tables of port figures, $(4) options
define handoff_liberty
$(foreach side,$(HANDOFF_SIDES),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(side).lib) &: $(handoff_views)/$(1)_$(2).model.lib $(3) \
    scripts/handoff_views.py
	mkdir -p $(HANDOFF_DIR)/$(1)
	$(foreach side,$(HANDOFF_SIDES),python3 scripts/handoff_views.py liberty --model $(handoff_views)/$(1)_$(2).model.lib \
	  --ports $(3) --corner $(2) --side $(side) $(4) --output $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(side).lib &&) true
endef

define handoff_view_corner
$(handoff_views)/pimc_top_$(1).model.lib $(handoff_views)/pimc_top_$(1).core_arcs.tsv $(handoff_views)/pimc_top_$(1).apb_arcs.tsv \
  $(if $(filter ss,$(1)),$(handoff_views)/pimc_top.blocked.lef $(handoff_views)/pimc_top.shapes.lef) &: $(call handoff_top_inputs,$(1))
	mkdir -p $(handoff_views)
	$(call handoff_session,$(handoff_views),views_$(1),OPENROAD_EXE=$(HANDOFF_EXE) CORNERS=$(call handoff_flow_corner,$(1)) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_top_views.tcl HANDOFF_OUT=$(handoff_views) HANDOFF_CORNER=$(1) \
	  HANDOFF_DB=$(call handoff_results,pimc_top)/6_final.odb HANDOFF_SPEF=$(call handoff_results,pimc_top)/6_final.spef) > /dev/null
	test -s $(handoff_views)/pimc_top_$(1).core_arcs.tsv
	test -s $(handoff_views)/pimc_top_$(1).apb_arcs.tsv

$(call handoff_liberty,pimc_top,$(1),$(handoff_views)/pimc_top_$(1).core_arcs.tsv $(handoff_views)/pimc_top_$(1).apb_arcs.tsv,--drop-clock-tree)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_corner,$(corner))))

# The partitions' views of the layout flow, which the top's layout and sign-off read, stay as
# they are. The hand-off writes its own from each routed partition in the same way.
# $(1) level, $(2) corner
define handoff_partition_view
$(handoff_views)/$(1)_$(2).model.lib $(handoff_views)/$(1)_$(2).port_arcs.tsv &: $(call handoff_results,$(1))/6_final.odb \
    $(call handoff_results,$(1))/6_final.spef $(CURDIR)/flow/scripts/handoff_partition_views.tcl \
    $(CURDIR)/flow/scripts/handoff_port_arcs.tcl $(addprefix $(CURDIR)/,$(call handoff_level_sdc,$(1)))
	mkdir -p $(handoff_views)
	$(call handoff_session,$(handoff_views),views_$(1)_$(2),OPENROAD_EXE=$(HANDOFF_EXE) CORNERS=$(call handoff_flow_corner,$(2)) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_partition_views.tcl HANDOFF_OUT=$(handoff_views) HANDOFF_CORNER=$(2) \
	  HANDOFF_DB=$(call handoff_results,$(1))/6_final.odb HANDOFF_SPEF=$(call handoff_results,$(1))/6_final.spef,$(1)) > /dev/null
	test -s $(handoff_views)/$(1)_$(2).port_arcs.tsv

$(call handoff_liberty,$(1),$(2),$(handoff_views)/$(1)_$(2).port_arcs.tsv,--drop-clock-tree)
endef
$(foreach level,$(LAYOUT_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_partition_view,$(level),$(corner)))))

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

# GDS with the black boxes filled: the SRAMs by their abstract, the PLL by its footprint. The
# PLL's keep-out marker (31/0) is clipped to the die, and the step fails on any shape past it.
$(HANDOFF_DIR)/pimc_top/pimc_top.gds: $(call handoff_results,pimc_top)/6_final.gds views/pimc_pll.lef scripts/handoff_views.py
	mkdir -p $(@D)
	python3 scripts/handoff_views.py gds --input $< --lef $(HANDOFF_SRAM_LEF) views/pimc_pll.lef \
	  --fill fakeram_256x128 pimc_pll --clip 31/0 --output $@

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
$(foreach level,$(LAYOUT_PARTITIONS),$(eval $(call handoff_partition,$(level))))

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
    $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).spef \
      $(foreach side,$(HANDOFF_SIDES),$(level)/$(level)_$(corner)_$(side).lib))) \
  $(foreach level,$(LAYOUT_PARTITIONS),$(level)/$(level)_supply_pieces.lef) \
  $(addprefix pimc_pll/,$(notdir $(HANDOFF_PLL_FILES))) \
  $(addprefix sdc/,$(notdir $(HANDOFF_SDC))) sdc/pimc_top.func.written.sdc sdc/pimc_top.shift.written.sdc

handoff_manifest = python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --question $(HANDOFF_WORK)/question.txt \
  --sram-lef $(HANDOFF_SRAM_LEF) $(handoff_files)

# The views of release 1.0 had one file a corner, which is no longer written
handoff-files: $(addprefix $(HANDOFF_DIR)/,$(filter-out %_tt.spef %_ff.spef,$(handoff_files)))
	rm -f $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib)) \
	  $(HANDOFF_DIR)/pimc_top/view_timing.txt
	$(handoff_manifest)

# Views against the routed layouts
# sta on each level's routed netlist and parasitics, the top with the partitions as the views
# that its sign-off reads, against sta on the level's own views as one cell, at each corner,
# from the same clock pins. HANDOFF_VIEWS_CHECK compares another folder of views instead.
handoff_compared = $(if $(HANDOFF_VIEWS_CHECK),$(handoff_timing)/check,$(handoff_timing))
handoff_view_pair = $(if $(HANDOFF_VIEWS_CHECK),$(or $(wildcard $(foreach side,$(HANDOFF_SIDES),$(HANDOFF_VIEWS_CHECK)/$(1)/$(1)_$(2)_$(side).lib)),\
  $(HANDOFF_VIEWS_CHECK)/$(1)/$(1)_$(2).lib $(HANDOFF_VIEWS_CHECK)/$(1)/$(1)_$(2).lib),\
  $(foreach side,$(HANDOFF_SIDES),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(side).lib))

# $(1) level, $(2) side, $(3) corner, $(4) folder of the table
handoff_timing_session = $(call handoff_session,$(4),$(2)_$(1)_$(3),OPENROAD_EXE=$(HANDOFF_STA) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_view_timing.tcl HANDOFF_LEVEL=$(1) HANDOFF_SIDE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_OUT=$(4)/$(2)_$(1)_$(3).tsv.part \
  HANDOFF_NETLIST=$(call handoff_results,$(1))/6_final.v HANDOFF_SPEF=$(call handoff_results,$(1))/6_final.spef \
  HANDOFF_VIEW_EARLY=$(word 1,$(call handoff_view_pair,$(1),$(3))) HANDOFF_VIEW_LATE=$(word 2,$(call handoff_view_pair,$(1),$(3))) \
  HANDOFF_WRAPPER=$(handoff_timing)/wrapper_$(1).v,$(1))

define handoff_timing_level
$(handoff_timing)/wrapper_$(1).v: $(call handoff_results,$(1))/6_final.v scripts/handoff_views.py
	mkdir -p $$(@D)
	python3 scripts/handoff_views.py wrapper --netlist $$< --top $(1) --output $$@
endef

# $(1) level, $(2) corner
define handoff_timing_corner
$(handoff_timing)/routed_$(1)_$(2).tsv: $(call handoff_results,$(1))/6_final.v $(call handoff_results,$(1))/6_final.spef \
    $(CURDIR)/flow/scripts/handoff_view_timing.tcl $(addprefix $(CURDIR)/,$(call handoff_level_sdc,$(1))) \
    $(if $(filter pimc_top,$(1)),$(foreach level,$(LAYOUT_PARTITIONS),$(call handoff_abstract,$(level))/$(level)_$(call handoff_flow_corner,$(2)).lib))
	mkdir -p $$(@D)
	$$(call handoff_timing_session,$(1),routed,$(2),$(handoff_timing)) > /dev/null
	mv $$@.part $$@

$(handoff_compared)/view_$(1)_$(2).tsv: $(call handoff_view_pair,$(1),$(2)) $(handoff_timing)/wrapper_$(1).v \
    $(CURDIR)/flow/scripts/handoff_view_timing.tcl
	mkdir -p $$(@D)
	$$(call handoff_timing_session,$(1),view,$(2),$(handoff_compared)) > /dev/null
	mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_timing_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_corner,$(level),$(corner)))))

handoff_compare = python3 scripts/handoff_compare.py --routed $(handoff_timing) --views-folder $(handoff_compared) \
  --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --tolerance $(HANDOFF_TOLERANCE)

# Asked and built like the hand-off itself, whose manifest then lists the comparison too. The
# comparison fails where a view hides setup or hold by more than HANDOFF_TOLERANCE.
handoff-timing:
	+@$(if $(HANDOFF_VIEWS_CHECK),$(MAKE) --no-print-directory handoff-question,$(MAKE) --no-print-directory handoff)
	+@$(MAKE) --no-print-directory handoff-timing-files

.PHONY: handoff-timing-files
handoff-timing-files: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(handoff_timing)/routed_$(level)_$(corner).tsv $(handoff_compared)/view_$(level)_$(corner).tsv))
ifeq ($(HANDOFF_VIEWS_CHECK),)
	$(handoff_compare) --output $(HANDOFF_DIR)/view_timing.txt
	$(handoff_manifest)
else
	$(handoff_compare) --views "$(HANDOFF_VIEWS_CHECK)" --output $(handoff_compared)/view_timing.txt
endif

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(handoff_views) $(handoff_timing) $(HANDOFF_WORK)/question*
