# Synthesis, one level at a time (make synth-lane, synth-ref, synth-top)
#
# Each writes build/synth/LEVEL/synth.v, a copy of the constraints as read, and
# summary.txt with the cell count, area, SLVT share and the timing estimate.

GATESYN ?= gatesyn
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/pimc_common.sdc \
  $(if $(filter pimc_top,$(1)),,constraints/pimc_sram_derate.sdc)

# RTL of a level, in the order of its design JSON
synth_sources = $(shell python3 -c 'import glob, json, sys; print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))))' designs/$(1).json)

.PHONY: synth synth-lane synth-ref synth-top
synth: synth-lane synth-ref synth-top
synth-lane: $(SYNTH_DIR)/pimc_lane/synth.v
synth-ref: $(SYNTH_DIR)/pimc_ref/synth.v
synth-top: $(SYNTH_DIR)/pimc_top/synth.v

.SECONDEXPANSION:

# Remade when the content of the script, design JSON, constraints or RTL changes (content stamps, top Makefile)
SYNTH_STAMPS := $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/inputs.sha256)
$(SYNTH_STAMPS): $(SYNTH_DIR)/%/inputs.sha256: FORCE
	+@$(call content_stamp,$@,$(@D)/synth.v,tools/synth.tcl tools/synth_summary.awk designs/$*.json \
	  $(call SYNTH_SDC,$*) $(call synth_sources,$*))

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) $(call synth_sources,$*) > $(@D)/gatesyn.log 2>&1 \
	  || { tail -n 20 $(@D)/gatesyn.log; exit 1; }
	grep -q 'FLOW-040' $(@D)/gatesyn.log || { echo "$*: no timing estimate in gatesyn.log"; exit 1; }
	cp $(call SYNTH_SDC,$*) $(@D)/
	awk -v level=$* -f tools/synth_summary.awk $(@D)/cells.txt $(@D)/results.txt $(@D)/gatesyn.log > $(@D)/summary.txt
	cat $(@D)/summary.txt
