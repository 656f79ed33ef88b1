# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQ_EXE    := eqcheck

# The equivalence wrapper, which the Makefile reaches by this name alone.
EQUIV_SCRIPT := tools/eqcheck.py

# A session of the router, for Tcl scripts in OpenROAD's commands.
PNR_RUN   := $(PNR_EXE) -no_init -exit -threads $(THREADS)

# The same with the thread count written after it, for the layout's stages.
PNR_RUN_THREADS := $(PNR_EXE) -no_init -exit -threads

# Options of the router's own that the layout scripts take from here.
FLOW_HOOKS := $(abspath tools/hooks)
export FLOW_HOOKS

# SYNTHESIS
$(NETLIST): $(PLATFORM_DIR).manifest $(STAMPS)/rtl.sha $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log

# SYNTHESIS OF THE ECO'S RTL
# The reference of the sign-off equivalence check of release 1.2, with the script of release 1.1. The layout
# takes the change from the ECO and not from this netlist.
STAMP_ecosynth := tools/synth.tcl tools/tools.mk $(FUNC_SDC)

$(ECO_NETLIST): $(PLATFORM_DIR).manifest $(ECO_DESIGN) $(STAMPS)/ecortl.sha $(STAMPS)/ecosynth.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$(ECO_RTL_LIST)" SYNTH_DIR=$(ECO_SYNTH_DIR) SDC_FILE=$(FUNC_SDC) $(SYNTH_EXE) tools/synth.tcl \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

# TIMING OF THE NETLIST
$(TIMING_DIR)/%/summary.txt: $(NETLIST) $(STAMPS)/timing.sha
	rm -rf $(TIMING_DIR)/$*
	mkdir -p $(TIMING_DIR)/$*
	TIMING_DIR=$(TIMING_DIR)/$* SDC_FILE=constraints/$*.sdc $(PNR_RUN) flow/timing_netlist.tcl \
	  > $(TIMING_DIR)/$*/session.log 2>&1 || { tail -20 $(TIMING_DIR)/$*/session.log; exit 1; }
	$(PYTHON) flow/check_timing_log.py $(TIMING_DIR)/$*/session.log $(TIMING_DIR)/$*/check_setup.txt $@
	cat $@

# EQUIVALENCE
$(EQUIV_DIR)/passed: $(NETLIST) $(STAMPS)/equivalence.sha
	$(PYTHON) $(EQUIV_SCRIPT) --top $(DESIGN) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages \
	  --platform $(PLATFORM_DIR) --vt $(VT_LIST) --lanes $(LANES) --clocks $(CLOCKS) --resets $(RESETS) \
	  --threads $(THREADS) --wall 5400 --out $(EQUIV_DIR) $(RTL_FILES)
	touch $@

# EQUIVALENCE OF THE LAYOUT'S NETLIST
# The netlist after the ECO against the RTL of release 1.2, with the hints of the patched RTL's synthesis. With
# release 1.1's hints, from whose synthesis the layout comes, the search had not ended after 20 minutes;
# with these it ends in under two. Scan is held off and the scan outputs are taken off both designs. Taps are
# left out of the copy.
EQCHECK_STAGES = --stages $(SYNTH_DIR)/stages
EQCHECK_LAYOUT = $(PYTHON) $(EQUIV_SCRIPT) --top $(DESIGN) \
  --platform $(PLATFORM_DIR) --vt $(VT_LIST) --lanes $(LANES) --clocks $(CLOCKS) --resets $(RESETS) \
  --constant $(SCAN_ENABLE)=0 --remove-port $(SCAN_OUTPUTS) --threads $(THREADS) --wall 3600

$(EQUIV_LAYOUT_DIR)/passed: $(LAYOUT_NETLIST) $(ECO_DESIGN) $(ECO_NETLIST) $(STAMPS)/equivalence.sha
	mkdir -p $(EQUIV_LAYOUT_DIR)
	rm -f $@
	$(EQCHECK_LAYOUT) --stages $(ECO_SYNTH_DIR)/stages --netlist $(LAYOUT_NETLIST) --out $(EQUIV_LAYOUT_DIR)/placed \
	  $(ECO_RTL_LIST)
	touch $@

# The bad case flips the driver of rpt_valid, which is low from reset, and must end in a difference that
# eqcheck reports, never in an error or a time-out.
$(EQUIV_LAYOUT_DIR)/bad.txt: $(LAYOUT_NETLIST) $(ECO_DESIGN) $(ECO_NETLIST) $(STAMPS)/equivalence.sha \
                             tests/cases/layout_netlist_bad.py
	mkdir -p $(EQUIV_LAYOUT_DIR)
	$(PYTHON) tests/cases/layout_netlist_bad.py $(LAYOUT_NETLIST) $(EQUIV_LAYOUT_DIR)/bad.v rpt_valid
	$(EQCHECK_LAYOUT) --stages $(ECO_SYNTH_DIR)/stages --netlist $(EQUIV_LAYOUT_DIR)/bad.v --out $(EQUIV_LAYOUT_DIR)/bad \
	  $(ECO_RTL_LIST) \
	  > $(EQUIV_LAYOUT_DIR)/bad.log 2>&1; status=$$?; grep -E "Verdict|^eqcheck:" $(EQUIV_LAYOUT_DIR)/bad.log; \
	  test $$status -eq 1 && grep -q '"verdict":"NOT-EQUIVALENT"' $(EQUIV_LAYOUT_DIR)/bad/report.json
	grep -o '"why":"[^"]*"' $(EQUIV_LAYOUT_DIR)/bad/report.json > $@
	cat $@

# EQUIVALENCE WITH RELEASE 1.0
# The reference is the RTL of release 1.0, taken from git, so the check needs no second work tree.
# eqcheck compares a macro clock pin as a plain signal, so the gate before each one would differ from the
# free clock of release 1.0. The copy of the netlist therefore lacks the gates, with each clock tied
# through, and the script first checks that every gate has its test pin tied low and its enable on the
# macro's own enable pin, which the check then compares.
GATE_CELL      := ICGx4_ASAP7_75t_SL
BASE_RELEASE   := 98576a0
BASE_RTL_DIR   := $(abspath $(BUILD)/base_rtl)
EQUIV_BASE_DIR := $(abspath $(BUILD)/equivalence_base)
BASE_RTL_FILES  = $(addprefix $(BASE_RTL_DIR)/,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BASE_RTL_DIR)/design.json))

.PHONY: equivalence-base
equivalence-base: $(EQUIV_BASE_DIR)/passed

STAMP_base     := tools/tools.mk

$(BASE_RTL_DIR)/design.json: $(STAMPS)/base.sha
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)
	git archive $(BASE_RELEASE) design.json rtl | tar -x -C $(BASE_RTL_DIR)

$(EQUIV_BASE_DIR)/passed: $(NETLIST) $(BASE_RTL_DIR)/design.json $(STAMPS)/equivalence.sha
	rm -f $@
	$(PYTHON) $(EQUIV_SCRIPT) --top $(DESIGN) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages \
	  --platform $(PLATFORM_DIR) --vt $(VT_LIST) --lanes $(LANES) --clocks $(CLOCKS) --resets $(RESETS) \
	  --open-gates $(GATE_CELL) --threads $(THREADS) --wall 5400 --out $(EQUIV_BASE_DIR) $(BASE_RTL_FILES)
	touch $@

# CHANGE CONFINED TO THE TWO REGISTERS
# The netlist after the ECO must equal the RTL of release 1.1 once the changes are masked: the REVISION
# tie-high cells give 0, as release 1.1 reads there; the STATUS clear (the RTL's overflow_clear) is held
# low, as when no write of STATUS has bit 0 set; and the overflow flag takes a toggle edge during a write-side
# hold again, as release 1.1 did. equivalence-eco-bad runs the masked netlist with the driver of rpt_valid
# flipped, which must differ; its search takes about ten minutes, so it runs by hand and not in CI. The
# unmasked netlist differs only behind a whole register access, and its search had not ended after 40 minutes.
EQUIV_ECO_DIR := $(abspath $(BUILD)/equivalence_eco)
ECO_MASKS     := --hold-low eco_status_clear --tie-pin eco_status_next_value_ao/A2=1

.PHONY: equivalence-eco equivalence-eco-bad
equivalence-eco: $(EQUIV_ECO_DIR)/passed
equivalence-eco-bad: $(EQUIV_ECO_DIR)/bad.txt

$(EQUIV_ECO_DIR)/passed: $(LAYOUT_NETLIST) flow/eco_mask.py $(STAMPS)/equivalence.sha
	mkdir -p $(EQUIV_ECO_DIR)
	rm -f $@
	$(PYTHON) flow/eco_mask.py $(LAYOUT_NETLIST) $(EQUIV_ECO_DIR)/masked.v $(ECO_MASKS)
	$(EQCHECK_LAYOUT) $(EQCHECK_STAGES) --netlist $(EQUIV_ECO_DIR)/masked.v --out $(EQUIV_ECO_DIR)/masked $(RTL_FILES) \
	  > $(EQUIV_ECO_DIR)/masked.log 2>&1 || { tail -20 $(EQUIV_ECO_DIR)/masked.log; exit 1; }
	grep -E "Verdict|^eqcheck:" $(EQUIV_ECO_DIR)/masked.log
	touch $@

$(EQUIV_ECO_DIR)/bad.txt: $(LAYOUT_NETLIST) flow/eco_mask.py $(STAMPS)/equivalence.sha tests/cases/layout_netlist_bad.py
	mkdir -p $(EQUIV_ECO_DIR)
	$(PYTHON) flow/eco_mask.py $(LAYOUT_NETLIST) $(EQUIV_ECO_DIR)/masked_bad_source.v $(ECO_MASKS)
	$(PYTHON) tests/cases/layout_netlist_bad.py $(EQUIV_ECO_DIR)/masked_bad_source.v $(EQUIV_ECO_DIR)/masked_bad.v rpt_valid
	$(EQCHECK_LAYOUT) $(EQCHECK_STAGES) --netlist $(EQUIV_ECO_DIR)/masked_bad.v --out $(EQUIV_ECO_DIR)/bad $(RTL_FILES) \
	  > $(EQUIV_ECO_DIR)/bad.log 2>&1; status=$$?; grep -E "Verdict|^eqcheck:" $(EQUIV_ECO_DIR)/bad.log; \
	  test $$status -eq 1 && grep -q '"verdict":"NOT-EQUIVALENT"' $(EQUIV_ECO_DIR)/bad/report.json
	grep -o '"why":"[^"]*"' $(EQUIV_ECO_DIR)/bad/report.json > $@
	cat $@

# SYNTHESIS OF THE TWO-CHAIN PART
# The block's script, with the derivative's top, lane count and RTL.
STAMP_twosynth := tools/synth.tcl tools/tools.mk $(FUNC_SDC)

$(TWO_NETLIST): $(PLATFORM_DIR).manifest $(TWO_JSON) $(STAMPS)/twortl.sha $(STAMPS)/twosynth.sha
	rm -rf $(TWO_SYNTH_DIR)/stages
	mkdir -p $(TWO_SYNTH_DIR)
	DESIGN=$(TWO_DESIGN) LANES=$(TWO_LANES) RTL_FILES="$(TWO_RTL_LIST)" SYNTH_DIR=$(TWO_SYNTH_DIR) \
	  SDC_FILE=$(FUNC_SDC) $(SYNTH_EXE) tools/synth.tcl > $(TWO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(TWO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(TWO_SYNTH_DIR)/synth.log

# EQUIVALENCE OF THE TWO-CHAIN PART
# The part's synthesized and routed netlists against its RTL, with its top and one lane, and the hints of its
# own synthesis. The routed netlist is compared as the block's: scan held off, scan outputs taken off both
# designs. The bad case flips the driver of rpt_valid and must end NOT-EQUIVALENT.
TWO_EQUIV_DIR        := $(TWO_DIR)/equivalence
TWO_EQUIV_LAYOUT_DIR := $(TWO_DIR)/equivalence_layout
TWO_LAYOUT_NETLIST   := $(TWO_OUT)/final.v
TWO_EQCHECK          = $(PYTHON) $(EQUIV_SCRIPT) --top $(TWO_DESIGN) --stages $(TWO_SYNTH_DIR)/stages \
  --platform $(PLATFORM_DIR) --vt $(VT_LIST) --lanes $(TWO_LANES) --clocks $(CLOCKS) --resets $(RESETS) \
  --threads $(THREADS)
TWO_EQCHECK_LAYOUT   = $(TWO_EQCHECK) --constant $(SCAN_ENABLE)=0 --remove-port $(SCAN_OUTPUTS) --wall 3600

.PHONY: two-equivalence two-equivalence-layout two-equivalence-layout-bad
two-equivalence: $(TWO_EQUIV_DIR)/passed
two-equivalence-layout: $(TWO_EQUIV_LAYOUT_DIR)/passed
two-equivalence-layout-bad: $(TWO_EQUIV_LAYOUT_DIR)/bad.txt

# The stamp sits beside the results, away from the block's.
$(TWO_DIR)/equivalence.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(EQUIV_SCRIPT)

$(TWO_EQUIV_DIR)/passed: $(TWO_NETLIST) $(TWO_JSON) $(TWO_DIR)/equivalence.sha
	rm -f $@
	$(TWO_EQCHECK) --wall 5400 --netlist $(TWO_NETLIST) --out $(TWO_EQUIV_DIR) $(TWO_RTL_LIST)
	touch $@

$(TWO_EQUIV_LAYOUT_DIR)/passed: $(TWO_LAYOUT_NETLIST) $(TWO_NETLIST) $(TWO_JSON) $(TWO_DIR)/equivalence.sha
	mkdir -p $(TWO_EQUIV_LAYOUT_DIR)
	rm -f $@
	$(TWO_EQCHECK_LAYOUT) --netlist $(TWO_LAYOUT_NETLIST) --out $(TWO_EQUIV_LAYOUT_DIR)/routed $(TWO_RTL_LIST)
	touch $@

$(TWO_EQUIV_LAYOUT_DIR)/bad.txt: $(TWO_LAYOUT_NETLIST) $(TWO_NETLIST) $(TWO_JSON) $(TWO_DIR)/equivalence.sha \
                                 tests/cases/layout_netlist_bad.py
	mkdir -p $(TWO_EQUIV_LAYOUT_DIR)
	$(PYTHON) tests/cases/layout_netlist_bad.py $(TWO_LAYOUT_NETLIST) $(TWO_EQUIV_LAYOUT_DIR)/bad.v rpt_valid
	$(TWO_EQCHECK_LAYOUT) --netlist $(TWO_EQUIV_LAYOUT_DIR)/bad.v --out $(TWO_EQUIV_LAYOUT_DIR)/bad $(TWO_RTL_LIST) \
	  > $(TWO_EQUIV_LAYOUT_DIR)/bad.log 2>&1; status=$$?; grep -E "Verdict|^eqcheck:" $(TWO_EQUIV_LAYOUT_DIR)/bad.log; \
	  test $$status -eq 1 && grep -q '"verdict":"NOT-EQUIVALENT"' $(TWO_EQUIV_LAYOUT_DIR)/bad/report.json
	grep -o '"why":"[^"]*"' $(TWO_EQUIV_LAYOUT_DIR)/bad/report.json > $@
	cat $@
