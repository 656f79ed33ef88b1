# DESIGN
DESIGN       := lorikeet_cca
LANES        ?= 2
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCKS       := clk_core clk_smp clk_reg
RESETS       := rst_core_n rst_smp_n rst_reg_n
SCAN_ENABLE  := scan_en
SCAN_OUTPUTS := scan_out

# PLACES
# Every result lands below build/, which is a cache and never committed.
BUILD        := build
STAMPS       := $(BUILD)/stamps
FLOW_HOME    ?= /opt/orfs/flow
KIT_DIR      := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
SYNTH_DIR    := $(abspath $(BUILD)/synth)
NETLIST      := $(SYNTH_DIR)/$(DESIGN).v
TIMING_DIR   := $(abspath $(BUILD)/synth/timing)
EQUIV_DIR    := $(abspath $(BUILD)/equivalence)
FLOW_OUT     := $(abspath $(BUILD)/flow)
PLACED_NETLIST := $(FLOW_OUT)/3_place.v
ECO_DIR      := $(abspath $(BUILD)/eco)
ECO_SRC      := $(ECO_DIR)/src
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_OUT      := $(ECO_DIR)/flow
LAYOUT_NETLIST := $(ECO_OUT)/final.v
EQUIV_LAYOUT_DIR := $(abspath $(BUILD)/equivalence_layout)
CHECKS_DIR   := $(abspath $(BUILD)/checks)

# INPUTS OF THE STEPS
RELEASE_DATA := flow/memories.toml
FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc
FLOW_SDC     := constraints/flow.sdc
VT_LIST      := LVT SLVT
THREADS      ?= 4
PYTHON       := python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Release shapes are also checked in these layouts once the flow writes them.
RELEASE_DEFS := $(FLOW_OUT)/final.def $(ECO_OUT)/final.def
RELEASE_GDS  := $(FLOW_OUT)/final.gds $(ECO_OUT)/final.gds

# The block's content stamps and rules take these from the files. The two-chain part sets its own inside its
# rules, so a value given on the command line would rewrite the block's stamps.
$(foreach name,DESIGN RTL_FILES LANES,$(if $(filter command line,$(origin $(name))),\
  $(error $(name) may not be set on the command line; the two-chain part has targets of its own)))

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

export DESIGN LANES PLATFORM_DIR SYNTH_DIR NETLIST VT_LIST THREADS FLOW_OUT

.PHONY: all platform synth timing memory-map check-release equivalence equivalence-layout equivalence-layout-bad \
        flow test-checks ci clean FORCE
.DELETE_ON_ERROR:

all: platform synth timing memory-map check-release test-checks equivalence flow

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a step reruns on new content and
# never on a new date alone.
STAMP_kit      := $(KIT_DIR)
STAMP_platform := flow/platform.py $(RELEASE_DATA)
STAMP_rtl      := design.json $(RTL_FILES)
STAMP_synth    := tools/synth.tcl tools/tools.mk $(FUNC_SDC)
STAMP_timing   := flow/timing_netlist.tcl flow/check_timing_log.py $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SDC)
STAMP_cells    := flow/cell_report.py flow/release.py
STAMP_map      := flow/memory_map.py flow/release.py $(RELEASE_DATA)
STAMP_release  := flow/check_release.py flow/release.py $(RELEASE_DATA)
STAMP_checks   := flow/test_checks.py $(wildcard tests/cases/release_* tests/cases/cells_* tests/cases/timing_*)
STAMP_equivalence = $(EQUIV_SCRIPT)

$(STAMPS)/%.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(STAMP_$*)

# MEMORY RELEASE
$(PLATFORM_DIR).manifest: $(STAMPS)/kit.sha $(STAMPS)/platform.sha
	$(PYTHON) flow/platform.py --kit $(KIT_DIR) --out $(PLATFORM_DIR) --release $(RELEASE_DATA)

platform: $(PLATFORM_DIR).manifest

# SYNTHESIS
# The rule that runs synthesis is in tools/tools.mk.
synth: $(NETLIST) $(SYNTH_DIR)/cells.json

$(SYNTH_DIR)/cells.json: $(NETLIST) $(STAMPS)/cells.sha
	$(PYTHON) flow/cell_report.py --netlist $(NETLIST) --top $(DESIGN) --platform $(PLATFORM_DIR) \
	  --json $@ | tee $(SYNTH_DIR)/cells.txt

# TIMING OF THE NETLIST
# Ideal clocks and no wires, in each mode; the rule is in tools/tools.mk.
timing: $(TIMING_DIR)/func/summary.txt $(TIMING_DIR)/shift/summary.txt $(TIMING_DIR)/flow/summary.txt

# ARRAYS ONTO RELEASE SHAPES
memory-map: $(BUILD)/memory_map.json

$(BUILD)/memory_map.json: $(PLATFORM_DIR).manifest $(NETLIST) $(STAMPS)/map.sha
	$(PYTHON) flow/memory_map.py --platform $(PLATFORM_DIR) --arrays $(RELEASE_DATA) --lanes $(LANES) \
	  --netlist $(NETLIST) --top $(DESIGN) --json $@ | tee $(BUILD)/memory_map.txt

# RELEASE SHAPES IN THE RESULTS
check-release: $(BUILD)/check_release.txt

$(BUILD)/check_release.txt: $(PLATFORM_DIR).manifest $(NETLIST) $(RELEASE_DEFS) $(RELEASE_GDS) $(STAMPS)/release.sha
	$(PYTHON) flow/check_release.py --platform $(PLATFORM_DIR) --kit $(KIT_DIR) --release $(RELEASE_DATA) \
	  --netlist $(NETLIST) $(addprefix --def ,$(RELEASE_DEFS)) $(addprefix --gds ,$(RELEASE_GDS)) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# CHECKS ON BAD INPUTS
# Each check of the flow is shown to fail on a small bad input from tests/cases.
test-checks: $(CHECKS_DIR)/passed

$(CHECKS_DIR)/passed: $(PLATFORM_DIR).manifest $(NETLIST) $(STAMPS)/checks.sha $(STAMPS)/map.sha \
                      $(STAMPS)/release.sha $(STAMPS)/cells.sha $(STAMPS)/timing.sha $(STAMPS)/platform.sha
	$(PYTHON) flow/test_checks.py --platform $(PLATFORM_DIR) --kit $(KIT_DIR) --arrays $(RELEASE_DATA) \
	  --netlist $(NETLIST) --work $(CHECKS_DIR)
	touch $@

# EQUIVALENCE
# The rules are in tools/tools.mk. The placed netlist is compared with scan held off and the scan outputs
# taken off both designs. equivalence-layout-bad shows that check failing on a copy with one gate changed.
equivalence: $(EQUIV_DIR)/passed
equivalence-layout: $(EQUIV_LAYOUT_DIR)/passed
equivalence-layout-bad: $(EQUIV_LAYOUT_DIR)/bad.txt

# LAYOUT
# The layout's stages add themselves as prerequisites of flow.
flow: synth timing

# CONTINUOUS INTEGRATION
# The model's tests, the sign-off groups that need only sources, the checks on bad inputs, the flow at full
# size to GDS with its checks, the early sign-off on the placed layout, equivalence and the own checks, for
# the block and for the two-chain part. Any failure stops the run.
SIGNOFF      := signoff
SIGNOFF_CFG  := signoff/$(DESIGN)_eco.toml
CI_STEPS     := model-tests signoff-function test-checks flow picture check-release signoff-early check-route \
                equivalence equivalence-layout equivalence-eco own-checks \
                two-signoff-function two-flow two-signoff-early two-check-route two-check-release \
                two-equivalence-layout two-own-checks two-views

# The steps run side by side as far as their inputs allow. Every step's thread count is fixed, so that the
# steps that overlap fill the 15 cores of the CI machine: 8 for the layout stages (about 5 busy), 4 for
# equivalence, 3 for each own check and the cores given to each sign-off run here. The two sign-off runs
# hold a job each for most of the run, and with 6 jobs the own checks kept the GDS merge waiting 2 minutes.
CI_JOBS        := 8
FUNCTION_CORES := 5
EARLY_CORES    := 6
CI_DONE        := $(addprefix ci-done-,$(CI_STEPS))

.PHONY: model-tests signoff-function signoff-early $(CI_DONE)

model-tests:
	$(PYTHON) -m pytest -q model/tests

signoff-function: eco-rtl
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(FUNCTION_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/function

# The whole sign-off, outside CI: every result from the checkout to GDS, the command in full with its record,
# and the project's own checks. It takes about 36 GB and 90 minutes at this size.
SIGNOFF_JOBS ?= 6

.PHONY: signoff
signoff: eco eco-synth equivalence-eco check-floorplan check-route check-release own-checks views
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --record
	$(MAKE) --no-print-directory check-gates

signoff-early: place
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(EARLY_CORES) --early $(FLOW_OUT)/3_place.def --out $(BUILD)/signoff/early

# The two-chain part, a level of its own: the same groups on its RTL and placed layout, and its whole
# sign-off after the block's, never beside it.
TWO_SIGNOFF_CFG := signoff/lorikeet_cca_2ch.toml

.PHONY: two-signoff-function two-signoff-early two-signoff two-flow

two-signoff-function: two-rtl
	$(SIGNOFF) run $(TWO_SIGNOFF_CFG) -j $(FUNCTION_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/function_2ch

two-signoff-early: two-place
	$(SIGNOFF) run $(TWO_SIGNOFF_CFG) -j $(EARLY_CORES) --early $(TWO_OUT)/3_place.def --out $(BUILD)/signoff/early_2ch

two-signoff: two-gds two-check-floorplan two-check-route two-check-release two-equivalence-layout two-own-checks \
             two-views
	$(SIGNOFF) run $(TWO_SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --record
	$(MAKE) --no-print-directory two-check-gates

two-flow: two-gds two-check-floorplan

# CLOCK GATES
# Every macro clock pin of sign-off's workload must take no more edges than its enable allows. It reads the
# last whole sign-off run, so it comes after signoff. The bad case, an excerpt of a sign-off run of the gated
# design made by tests/cases/gates/free_running.py, runs one fakeram_256x64 clock and one fakeregfile_64x64
# write clock free.
GATES_RUN   := $(BUILD)/signoff/$(DESIGN)
CHECK_GATES  = $(PYTHON) flow/power_groups.py --check-gates

.PHONY: check-gates
check-gates:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_GATES) --activity $(GATES_RUN)/activity/activity.tcl --instances $(GATES_RUN)/power/instances.tsv \
	  | tee $(CHECKS_DIR)/gates.log
	$(CHECK_GATES) --activity tests/cases/gates/activity.tcl --instances tests/cases/gates/instances.tsv \
	  > $(CHECKS_DIR)/gates_bad.log; status=$$?; tail -1 $(CHECKS_DIR)/gates_bad.log; \
	  test $$status -eq 1 && grep -q "^gates: fail, 2 of 3 macro clock pins" $(CHECKS_DIR)/gates_bad.log
	{ tail -1 $(CHECKS_DIR)/gates.log; echo "bad case: $$(tail -1 $(CHECKS_DIR)/gates_bad.log)"; } \
	  > $(CHECKS_DIR)/gates.txt

# One make runs every step, so that a result that two steps need is built once. Each step's output is
# printed whole when it ends, and the time since the start when it has passed.
ci:
	@start=$$(date +%s); passed=$$(mktemp); \
	CI_START=$$start CI_PASSED=$$passed $(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_DONE); \
	status=$$?; count=$$(wc -l < $$passed); rm -f $$passed; seconds=$$(( $$(date +%s) - start )); \
	printf "ci: %d passed, %d failed or not run, %d:%02d\n" $$count $$(( $(words $(CI_STEPS)) - count )) \
	  $$(( seconds / 60 )) $$(( seconds % 60 )); \
	exit $$status

$(CI_DONE): ci-done-%: %
	@seconds=$$(( $$(date +%s) - $${CI_START:-$$(date +%s)} )); \
	printf "ci: %s passed at %d:%02d\n" $* $$(( seconds / 60 )) $$(( seconds % 60 )); \
	if [ -n "$$CI_PASSED" ]; then echo $* >> $$CI_PASSED; fi

clean:
	rm -rf $(BUILD)/platform $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/checks $(BUILD)/stamps \
	  $(BUILD)/memory_map.* $(BUILD)/check_release.txt

FORCE:

include flow/two_chain.mk
include flow/two_chain_checks.mk
include tools/tools.mk
include tools/unit_sizes.mk

# ---------------------------------------------------------------------------------------------------------
# LAYOUT THROUGH PLACEMENT
# Each stage reads the last one's database and writes its own, with a DEF of it for the open tools. A stage
# reruns when the content of its scripts, settings or inputs changes.
PLACE_THREADS  := 8
ROUTE_THREADS  := 8
PICTURE_WIDTH  := 1000
OPENROAD       ?= openroad
FLOW_LOGS      := $(FLOW_OUT)/logs
FLOW_TIME      := /usr/bin/time -v -o

STAMP_floorplan := flow/settings.tcl flow/pins.tsv flow/floorplan.tcl flow/scan_swap.tcl $(NETLIST) $(PLATFORM_DIR).manifest
STAMP_pdn       := flow/settings.tcl flow/pdn.tcl $(FLOW_OUT)/1_floorplan.def
STAMP_place     := flow/settings.tcl flow/pins.tsv flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(FLOW_SDC) \
                   $(FLOW_OUT)/2_pdn.def
STAMP_fpcheck   := flow/check_floorplan.py flow/settings.tcl tests/cases/floorplan
STAMP_route     := flow/settings.tcl flow/route.tcl $(FUNC_SDC) $(FLOW_SDC) $(FLOW_OUT)/4_cts.def
STAMP_eco       := flow/settings.tcl flow/eco.tcl $(FLOW_HOOKS)/eco_repair.tcl $(FUNC_SDC) $(FLOW_SDC) $(FLOW_OUT)/5_route.def
STAMP_final     := flow/settings.tcl flow/final.tcl $(FUNC_SDC) $(FLOW_SDC) $(FLOW_OUT)/5_eco.def
STAMP_gds       := flow/gds_merge.py $(FLOW_OUT)/final.def
STAMP_cts       := flow/settings.tcl flow/cts.tcl $(FLOW_HOOKS)/cts_args.tcl $(FUNC_SDC) $(FLOW_SDC) \
                   $(FLOW_OUT)/3_place.def

$(STAMPS)/floorplan.sha: $(NETLIST) $(PLATFORM_DIR).manifest
$(STAMPS)/pdn.sha: $(FLOW_OUT)/1_floorplan.odb
$(STAMPS)/place.sha: $(FLOW_OUT)/2_pdn.odb
$(STAMPS)/cts.sha: $(FLOW_OUT)/3_place.odb
$(STAMPS)/route.sha: $(FLOW_OUT)/4_cts.odb
$(STAMPS)/eco.sha: $(FLOW_OUT)/5_route.odb
$(STAMPS)/final.sha: $(FLOW_OUT)/5_eco.odb
$(STAMPS)/gds.sha: $(FLOW_OUT)/6_final.odb

.PHONY: floorplan pdn place cts route eco final gds picture check-floorplan check-route

floorplan: $(FLOW_OUT)/1_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_eco.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/final.gds
picture: $(ECO_OUT)/$(DESIGN).png
check-floorplan: $(FLOW_OUT)/check_floorplan.txt
check-route: $(ECO_OUT)/check_route.txt
flow: gds check-floorplan

# The placement stage writes the DEF beside its database.
$(FLOW_OUT)/3_place.def: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(FLOW_LOGS)
	$(FLOW_TIME) $(FLOW_LOGS)/1_floorplan.time $(PNR_RUN) flow/floorplan.tcl > $(FLOW_LOGS)/1_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/1_floorplan.log; exit 1; }
	grep -E "^(Floorplan|Scan):" $(FLOW_LOGS)/1_floorplan.log

$(FLOW_OUT)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(FLOW_TIME) $(FLOW_LOGS)/2_pdn.time $(PNR_RUN) flow/pdn.tcl > $(FLOW_LOGS)/2_pdn.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/2_pdn.log; exit 1; }

$(FLOW_OUT)/3_place.odb: $(STAMPS)/place.sha
	SDC_FILE=$(FLOW_SDC) $(FLOW_TIME) $(FLOW_LOGS)/3_place.time $(PNR_RUN_THREADS) $(PLACE_THREADS) flow/place.tcl \
	  > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }
	grep -E "^Scan:" $(FLOW_LOGS)/3_place.log
	head -2 $(FLOW_OUT)/3_place_timing.rpt

$(FLOW_OUT)/4_cts.def: $(FLOW_OUT)/4_cts.odb

$(FLOW_OUT)/4_cts.odb: $(STAMPS)/cts.sha
	SDC_FILE=$(FLOW_SDC) $(FLOW_TIME) $(FLOW_LOGS)/4_cts.time $(PNR_RUN_THREADS) $(PLACE_THREADS) flow/cts.tcl \
	  > $(FLOW_LOGS)/4_cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_cts.log; exit 1; }
	grep -E "^Clock:" $(FLOW_LOGS)/4_cts.log
	head -3 $(FLOW_OUT)/4_cts_timing.rpt

$(FLOW_OUT)/5_route.def: $(FLOW_OUT)/5_route.odb

$(FLOW_OUT)/5_route.odb: $(STAMPS)/route.sha
	SDC_FILE=$(FLOW_SDC) $(FLOW_TIME) $(FLOW_LOGS)/5_route.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) flow/route.tcl \
	  > $(FLOW_LOGS)/5_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_route.log; exit 1; }

$(FLOW_OUT)/5_eco.def: $(FLOW_OUT)/5_eco.odb

$(FLOW_OUT)/5_eco.odb: $(STAMPS)/eco.sha
	SDC_FILE=$(FLOW_SDC) $(FLOW_TIME) $(FLOW_LOGS)/5_eco.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) flow/eco.tcl \
	  > $(FLOW_LOGS)/5_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_eco.log; exit 1; }

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/6_final.odb: $(STAMPS)/final.sha
	FINAL_FROM=5_eco SDC_FILE=$(FLOW_SDC) $(FLOW_TIME) $(FLOW_LOGS)/6_final.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) \
	  flow/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final.log; exit 1; }
	head -12 $(FLOW_OUT)/6_final_timing.rpt

# The macros of the release have no layout of their own; the stock flow leaves them empty as well.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach m,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(m).lef)
GDS_CELLS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

$(FLOW_OUT)/final.gds: $(STAMPS)/gds.sha
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(FLOW_OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram_*' --empty 'fakeregfile_*' \
	  --out $@.tmp > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(FLOW_LOGS)/6_gds.log

# ROUTED LAYOUT AGAINST THE PENDING LIST
# Router markers of the last detailed route, unrouted nets, negative slack and pins over a slew, capacitance
# or fanout limit in the final report fail unless tb/pending lists them. The check must also fail on the bad
# cases in tests/cases, the second of which has only two slew violators.
$(ECO_OUT)/check_route.txt: $(ECO_OUT)/6_final.odb flow/check_route.py tb/pending tests/cases/route_check/slew/timing.rpt
	$(PYTHON) flow/check_route.py --drc $(ECO_OUT)/7_function_drc.rpt --route $(ECO_OUT)/6_final_route.txt \
	  --timing $(ECO_OUT)/6_final_timing.rpt --pending tb/pending | tee $@.tmp
	$(PYTHON) flow/check_route.py --drc tests/cases/route_check/drc.rpt --route tests/cases/route_check/route.txt \
	  --timing tests/cases/route_check/timing.rpt --pending tests/cases/route_check/pending \
	  > $(ECO_OUT)/check_route_bad.txt; status=$$?; tail -1 $(ECO_OUT)/check_route_bad.txt; test $$status -eq 1
	$(PYTHON) flow/check_route.py --drc tests/cases/route_check/slew/drc.rpt \
	  --route tests/cases/route_check/slew/route.txt --timing tests/cases/route_check/slew/timing.rpt \
	  --pending tests/cases/route_check/slew/pending > $(ECO_OUT)/check_route_slew.txt; status=$$?; \
	  tail -1 $(ECO_OUT)/check_route_slew.txt; test $$status -eq 1 \
	  && grep -q "^route check: fail, routed_electrical not in" $(ECO_OUT)/check_route_slew.txt
	mv $@.tmp $@

# PLACED NETLIST
STAMP_netlist := flow/settings.tcl flow/write_netlist.tcl

$(PLACED_NETLIST): $(FLOW_OUT)/3_place.odb $(STAMPS)/netlist.sha
	LAYOUT_DB=$(FLOW_OUT)/3_place.odb LAYOUT_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl \
	  > $(FLOW_LOGS)/3_place_netlist.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place_netlist.log; exit 1; }

$(ECO_OUT)/$(DESIGN).png: $(ECO_OUT)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_OUT)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }

# SMALL PICTURE
# Macros by kind, the standard-cell area and the pins on their sides, without wires, for the README.
PICTURE_SMALL_WIDTH := 800

.PHONY: picture-small
picture-small: $(ECO_OUT)/$(DESIGN)_small.png

$(ECO_OUT)/$(DESIGN)_small.png: $(ECO_OUT)/6_final.odb flow/picture_small.py
	$(KLAYOUT_PYTHON) flow/picture_small.py --def $(ECO_OUT)/final.def $(addprefix --lef ,$(GDS_LEFS)) \
	  --width $(PICTURE_SMALL_WIDTH) --out $@ > $(FLOW_LOGS)/picture_small.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/picture_small.log; exit 1; }
	tail -1 $(FLOW_LOGS)/picture_small.log

# The check must also fail, with its verdict and not an error, on the bad layouts in tests/cases. In
# pin_off_span.def only smp_data[5] lies outside its span, and it must be the one pin that fails for it.
$(FLOW_OUT)/check_floorplan.txt: $(FLOW_OUT)/3_place.odb $(STAMPS)/fpcheck.sha
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan $(FLOW_OUT)/1_1_floorplan.def --placed $(FLOW_OUT)/3_place.def | tee $@.tmp
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan tests/cases/floorplan/bad_placed.def --placed tests/cases/floorplan/bad_placed.def \
	  > $(FLOW_OUT)/check_floorplan_bad.txt; status=$$?; tail -1 $(FLOW_OUT)/check_floorplan_bad.txt; \
	  test $$status -eq 1
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --floorplan tests/cases/floorplan/pin_off_span.def --placed tests/cases/floorplan/pin_off_span.def \
	  > $(FLOW_OUT)/check_floorplan_span.txt; status=$$?; \
	  grep "outside its span" $(FLOW_OUT)/check_floorplan_span.txt; test $$status -eq 1 \
	  && test "$$(grep "outside its span" $(FLOW_OUT)/check_floorplan_span.txt | cut -d' ' -f3)" = "smp_data[5]"
	mv $@.tmp $@
# ---------------------------------------------------------------------------------------------------------
# FUNCTIONAL ECO
# Release 1.2 changes two registers by an ECO on the routed database of release 1.1, which the stages above
# rebuild from the frozen RTL and scripts. The RTL change is eco/rtl.patch, applied to a copy of rtl/. Its
# synthesis is only the reference of the sign-off equivalence check; the layout takes the change from
# flow/eco_function.tcl.
ECO_RTL_LIST = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

# eco/bench_plusargs.txt gives the bench the release whose registers it checks (+revision, which is 0 for
# releases 1.0 and 1.1).
STAMP_ecortl   := flow/eco_rtl.py eco/rtl.patch eco/bench_plusargs.txt design.json $(RTL_FILES)
STAMP_ecostart := flow/layout_digest.py eco/start_digest.txt tests/cases/eco_start $(FLOW_OUT)/final.def \
                  $(FLOW_OUT)/final.gds
STAMP_ecostage := flow/settings.tcl flow/eco_function.tcl $(FLOW_SDC) $(FLOW_OUT)/final.def
STAMP_ecofinal := flow/settings.tcl flow/final.tcl $(FLOW_SDC) $(ECO_OUT)/7_function.def
STAMP_ecogds   := flow/gds_merge.py $(ECO_OUT)/final.def

$(STAMPS)/ecostart.sha: $(FLOW_OUT)/final.gds
$(STAMPS)/ecostage.sha: $(FLOW_OUT)/6_final.odb
$(STAMPS)/ecofinal.sha: $(ECO_OUT)/7_function.odb
$(STAMPS)/ecogds.sha: $(ECO_OUT)/6_final.odb

.PHONY: eco-rtl eco-synth eco-start eco-stage eco
eco-rtl: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
eco-start: $(ECO_DIR)/start.txt
eco-stage: $(ECO_OUT)/7_function.odb
eco: $(ECO_OUT)/final.gds $(ECO_OUT)/eco_paths.rpt $(ECO_DIR)/layout.txt
flow: eco

$(ECO_DESIGN): $(STAMPS)/ecortl.sha
	$(PYTHON) flow/eco_rtl.py --design design.json --patch eco/rtl.patch --out $(ECO_SRC) \
	  --bench-plusargs eco/bench_plusargs.txt

# START DATABASE
# The rebuilt layout of release 1.1 must equal run F6's by the digests of its DEF and GDS, or the ECO stops.
# The bad case is the record with one digest changed.
$(ECO_DIR)/start.txt: $(STAMPS)/ecostart.sha
	mkdir -p $(ECO_DIR)
	$(PYTHON) flow/layout_digest.py --def $(FLOW_OUT)/final.def --gds $(FLOW_OUT)/final.gds \
	  --expect eco/start_digest.txt | tee $@.tmp
	$(PYTHON) flow/layout_digest.py --def $(FLOW_OUT)/final.def --gds $(FLOW_OUT)/final.gds \
	  --expect tests/cases/eco_start/other_digest.txt > $(ECO_DIR)/start_bad.txt; status=$$?; \
	  tail -1 $(ECO_DIR)/start_bad.txt; test $$status -eq 1 && grep -q "^layout_digest: fail, the DEF differ" \
	  $(ECO_DIR)/start_bad.txt
	mv $@.tmp $@

$(ECO_OUT)/7_function.def: $(ECO_OUT)/7_function.odb

$(ECO_OUT)/7_function.odb: $(STAMPS)/ecostage.sha $(ECO_DIR)/start.txt
	mkdir -p $(ECO_OUT)/logs
	ECO_START=$(FLOW_OUT)/6_final.odb FLOW_OUT=$(ECO_OUT) SDC_FILE=$(FLOW_SDC) \
	  $(FLOW_TIME) $(ECO_OUT)/logs/7_function.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) flow/eco_function.tcl \
	  > $(ECO_OUT)/logs/7_function.log 2>&1 || { tail -20 $(ECO_OUT)/logs/7_function.log; exit 1; }
	grep -E "^ECO:" $(ECO_OUT)/logs/7_function.log
	head -3 $(ECO_OUT)/7_function.txt

$(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef: $(ECO_OUT)/6_final.odb

$(ECO_OUT)/6_final.odb: $(STAMPS)/ecofinal.sha
	FINAL_FROM=7_function FLOW_OUT=$(ECO_OUT) SDC_FILE=$(FLOW_SDC) \
	  $(FLOW_TIME) $(ECO_OUT)/logs/6_final.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) flow/final.tcl \
	  > $(ECO_OUT)/logs/6_final.log 2>&1 || { tail -20 $(ECO_OUT)/logs/6_final.log; exit 1; }
	head -12 $(ECO_OUT)/6_final_timing.rpt

# Worst setup and hold paths through the new gates, for the run record.
$(ECO_OUT)/eco_paths.rpt: $(ECO_OUT)/6_final.odb flow/eco_paths.tcl
	SDC_FILE=$(FLOW_SDC) FLOW_OUT=$(ECO_OUT) $(PNR_RUN) flow/eco_paths.tcl > $(ECO_OUT)/logs/eco_paths.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/logs/eco_paths.log; exit 1; }
	grep -E "^ECO paths:" $(ECO_OUT)/logs/eco_paths.log

$(ECO_OUT)/final.gds: $(STAMPS)/ecogds.sha
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(ECO_OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram_*' --empty 'fakeregfile_*' \
	  --out $@.tmp > $(ECO_OUT)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_OUT)/logs/6_gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(ECO_OUT)/logs/6_gds.log

# ECO'S LAYOUT
# The rebuilt layout of release 1.2 must equal run F7's by the digests of its DEF and GDS, so work on the
# two-chain part can't move the four-chain block. The bad case is the record with the GDS digest changed.
STAMP_ecolayout := flow/layout_digest.py eco/eco_digest.txt tests/cases/eco_layout $(ECO_OUT)/final.def \
                   $(ECO_OUT)/final.gds

$(STAMPS)/ecolayout.sha: $(ECO_OUT)/final.gds

$(ECO_DIR)/layout.txt: $(STAMPS)/ecolayout.sha
	$(PYTHON) flow/layout_digest.py --def $(ECO_OUT)/final.def --gds $(ECO_OUT)/final.gds \
	  --expect eco/eco_digest.txt | tee $@.tmp
	$(PYTHON) flow/layout_digest.py --def $(ECO_OUT)/final.def --gds $(ECO_OUT)/final.gds \
	  --expect tests/cases/eco_layout/other_digest.txt > $(ECO_DIR)/layout_bad.txt; status=$$?; \
	  tail -1 $(ECO_DIR)/layout_bad.txt; test $$status -eq 1 && grep -q "^layout_digest: fail, the GDS differ" \
	  $(ECO_DIR)/layout_bad.txt
	mv $@.tmp $@

# The project's own checks and the hand-off views judge the layout after the ECO. The two-chain part's
# views come from the same rules in a make of its own (two-views), which names the part's layout, design,
# settings and memory map and writes below build/2ch.
OWN_DEF        := $(ECO_OUT)/final.def
OWN_ROUTED_DEF := $(ECO_OUT)/final.def
OWN_SPEF       := $(ECO_OUT)/final.spef
OWN_DESIGN     := $(ECO_DESIGN)
# Each level's view names stand here, with := for both levels, so that no variable of the environment
# replaces them; VIEW_LEVEL alone chooses the level.
ifeq ($(VIEW_LEVEL),)
FINAL_OUT       := $(ECO_OUT)
VIEW_DESIGN     := $(DESIGN)
VIEWS_DIR       := $(BUILD)/views
VIEWS_WORK      := $(BUILD)/views_work
VIEW_SETTINGS   := flow/settings.tcl
VIEW_SCRIPT     := flow/views.tcl
VIEW_MEMORY_MAP := $(BUILD)/memory_map.json
else ifeq ($(VIEW_LEVEL),two_chain)
FINAL_OUT       := $(TWO_OUT)
VIEW_DESIGN     := $(TWO_DESIGN)
VIEWS_DIR       := $(TWO_DIR)/views
VIEWS_WORK      := $(TWO_DIR)/views_work
VIEW_SETTINGS   := $(TWO_SETTINGS)
VIEW_SCRIPT     := $(TWO_FLOW)/views.tcl
VIEW_MEMORY_MAP := $(TWO_MEMORY_MAP)
else
$(error VIEW_LEVEL is two_chain or unset, not $(VIEW_LEVEL))
endif
include flow/checks.mk
include flow/views.mk
