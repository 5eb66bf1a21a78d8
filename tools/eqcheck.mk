# Equivalence of a netlist with the RTL, by eqcheck (make equivalence-lane, equivalence-ref, equivalence-top)
#
# The candidate is EQ_NETLIST if given, else the newest netlist in the level's flow
# folder, else its synthesis netlist. Scan outputs are taken off both sides and
# scan_en is held at 0, so the proof covers functional mode. Only exit 0 passes.

EQCHECK ?= eqcheck
EQ_DIR := $(BUILD)/eq
EQ_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(EQ_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQ_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQ_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
EQ_MACRO_LIBS := $(EQ_KIT)/fakeram_256x128.lib
EQ_BOXES_pimc_top := --blackbox pimc_ref --blackbox pimc_lane --blackbox pimc_pll

eq_netlist = $(or $(EQ_NETLIST),$(firstword $(shell ls -t $(BUILD)/flow/$(1)/results/*.v 2>/dev/null)),$(SYNTH_DIR)/$(1)/synth.v)

.PHONY: equivalence equivalence-lane equivalence-ref equivalence-top
equivalence: equivalence-lane
equivalence-lane: equivalence-pimc_lane
equivalence-ref: equivalence-pimc_ref
equivalence-top: equivalence-pimc_top

# eqcheck refuses paths through links and inputs in its working folder, so it runs
# in the real folder, with its inputs one folder below. Where the reference holds x
# (a read past the end of an array, say), any value of the netlist may stand for it.
equivalence-%: tools/eqcheck/%.yaml $(SYNTH_DIR)/%/synth.v
	@rm -rf $(EQ_DIR)/$*
	@mkdir -p $(EQ_DIR)/$*/in
	@echo "eqcheck $*: candidate $(call eq_netlist,$*)" | tee $(EQ_DIR)/$*/candidate.txt
	@$(GATESYN) ref --top $* $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) $(EQ_BOXES_$*) --remove-port scan_out \
	  --findings $(EQ_DIR)/$*/in/findings.txt -o $(EQ_DIR)/$*/in/ref.v $(call synth_sources,$*) > $(EQ_DIR)/$*/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/$*/ref.log; exit 1; }
	@python3 tools/eqcheck/drop_ports.py $(call eq_netlist,$*) $(EQ_DIR)/$*/in/net.v $* scan_out
	@cp -r $(SYNTH_DIR)/$*/stages $(EQ_DIR)/$*/in/stages
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/$*/in/findings.txt && golden_x=dont_care; \
	  sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),"$(lib)"))|' \
	      -e "s|@GOLDEN_X@|$$golden_x|" $< > $(EQ_DIR)/$*/job.yaml
	@cd $$(realpath $(EQ_DIR)/$*) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 3 run.log; [ $$status -eq 0 ] || { echo "eqcheck $*: exit $$status"; exit 1; }

comma := ,
