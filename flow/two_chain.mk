# ---------------------------------------------------------------------------------------------------------
# TWO-CHAIN PART
# The derivative at one lane, a level of its own (lorikeet_cca_2ch). Its RTL is release 1.2's patched copy
# with two_chain/rtl.patch on top, which renames the top and takes LANES from a define. Every result lands
# below build/2ch, so the four-chain block's results and stamps are never touched.
TWO_DESIGN    := lorikeet_cca_2ch
TWO_LANES     := 1
TWO_DEFINES   := LORIKEET_LANES=$(TWO_LANES)
TWO_DIR       := $(abspath $(BUILD)/2ch)
TWO_SRC       := $(TWO_DIR)/src
TWO_JSON      := $(TWO_SRC)/design.json
TWO_SYNTH_DIR := $(TWO_DIR)/synth
TWO_NETLIST   := $(TWO_SYNTH_DIR)/$(TWO_DESIGN).v
TWO_OUT       := $(TWO_DIR)/flow
TWO_RTL_LIST   = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TWO_JSON))

STAMP_twortl  := flow/two_chain_rtl.py flow/eco_rtl.py two_chain/rtl.patch eco/rtl.patch eco/bench_plusargs.txt \
                 design.json $(RTL_FILES)

.PHONY: two-rtl two-synth
two-rtl: $(TWO_JSON)
two-synth: $(TWO_NETLIST) $(TWO_SYNTH_DIR)/cells.json

$(TWO_JSON): $(STAMPS)/twortl.sha
	$(PYTHON) flow/two_chain_rtl.py --design design.json --eco-patch eco/rtl.patch --patch two_chain/rtl.patch \
	  --bench-plusargs eco/bench_plusargs.txt --top $(TWO_DESIGN) --define $(TWO_DEFINES) --out $(TWO_SRC)

$(TWO_SYNTH_DIR)/cells.json: $(TWO_NETLIST) $(STAMPS)/cells.sha
	$(PYTHON) flow/cell_report.py --netlist $(TWO_NETLIST) --top $(TWO_DESIGN) --platform $(PLATFORM_DIR) \
	  --json $@ | tee $(TWO_SYNTH_DIR)/cells.txt

# LAYOUT OF THE TWO-CHAIN PART
# The stages read flow/two_chain/settings.tcl, which takes the block's settings and overrides the outline,
# the rows and the pin table. Stages that serve unchanged are links to the block's scripts.
TWO_FLOW      := flow/two_chain
TWO_LOGS      := $(TWO_OUT)/logs
TWO_ENV       := DESIGN=$(TWO_DESIGN) NETLIST=$(TWO_NETLIST) FLOW_OUT=$(TWO_OUT) LANES=$(TWO_LANES)
TWO_SETTINGS  := flow/settings.tcl $(TWO_FLOW)/settings.tcl

STAMP_two_floorplan := $(TWO_SETTINGS) $(TWO_FLOW)/pins.tsv $(TWO_FLOW)/floorplan.tcl flow/scan_swap.tcl \
                       $(TWO_NETLIST) $(PLATFORM_DIR).manifest
STAMP_two_pdn       := $(TWO_SETTINGS) flow/pdn.tcl $(TWO_OUT)/1_floorplan.def
STAMP_two_place     := $(TWO_SETTINGS) $(TWO_FLOW)/pins.tsv flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) \
                       $(FLOW_SDC) $(TWO_OUT)/2_pdn.def
STAMP_two_fpcheck   := flow/check_floorplan.py $(TWO_SETTINGS) tests/cases/two_chain_floorplan

$(STAMPS)/two_floorplan.sha: $(TWO_NETLIST) $(PLATFORM_DIR).manifest
$(STAMPS)/two_pdn.sha: $(TWO_OUT)/1_floorplan.odb
$(STAMPS)/two_place.sha: $(TWO_OUT)/2_pdn.odb

.PHONY: two-floorplan two-pdn two-place two-check-floorplan two-picture-place two-pin-table

two-floorplan: $(TWO_OUT)/1_floorplan.odb
two-pdn: $(TWO_OUT)/2_pdn.odb
two-place: $(TWO_OUT)/3_place.odb
two-check-floorplan: $(TWO_OUT)/check_floorplan.txt
two-picture-place: $(TWO_OUT)/3_place.png

$(TWO_OUT)/1_1_floorplan.def $(TWO_OUT)/1_floorplan.def: $(TWO_OUT)/1_floorplan.odb
$(TWO_OUT)/2_pdn.def: $(TWO_OUT)/2_pdn.odb
$(TWO_OUT)/3_place.def: $(TWO_OUT)/3_place.odb

$(TWO_OUT)/1_floorplan.odb: $(STAMPS)/two_floorplan.sha
	mkdir -p $(TWO_LOGS)
	$(TWO_ENV) $(FLOW_TIME) $(TWO_LOGS)/1_floorplan.time $(PNR_RUN) $(TWO_FLOW)/floorplan.tcl \
	  > $(TWO_LOGS)/1_floorplan.log 2>&1 || { tail -20 $(TWO_LOGS)/1_floorplan.log; exit 1; }
	grep -E "^(Floorplan|Pins|Scan):" $(TWO_LOGS)/1_floorplan.log

$(TWO_OUT)/2_pdn.odb: $(STAMPS)/two_pdn.sha
	$(TWO_ENV) $(FLOW_TIME) $(TWO_LOGS)/2_pdn.time $(PNR_RUN) $(TWO_FLOW)/pdn.tcl > $(TWO_LOGS)/2_pdn.log 2>&1 \
	  || { tail -20 $(TWO_LOGS)/2_pdn.log; exit 1; }

$(TWO_OUT)/3_place.odb: $(STAMPS)/two_place.sha
	$(TWO_ENV) SDC_FILE=$(FLOW_SDC) $(FLOW_TIME) $(TWO_LOGS)/3_place.time $(PNR_RUN_THREADS) $(PLACE_THREADS) \
	  $(TWO_FLOW)/place.tcl > $(TWO_LOGS)/3_place.log 2>&1 || { tail -20 $(TWO_LOGS)/3_place.log; exit 1; }
	grep -E "^Scan:" $(TWO_LOGS)/3_place.log
	head -2 $(TWO_OUT)/3_place_timing.rpt

$(TWO_OUT)/3_place.png: $(TWO_OUT)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TWO_OUT)/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(TWO_LOGS)/picture_place.log 2>&1 \
	  || { tail -20 $(TWO_LOGS)/picture_place.log; exit 1; }

# The pin table is generated from the part's outline and the platform's tracks, and committed. This rule
# writes it again; a change to the outline needs it.
two-pin-table: $(TWO_NETLIST) $(PLATFORM_DIR).manifest
	$(PYTHON) $(TWO_FLOW)/pin_table.py --settings $(TWO_FLOW)/settings.tcl --platform $(PLATFORM_DIR) \
	  --netlist $(TWO_NETLIST) --top $(TWO_DESIGN) --out $(TWO_FLOW)/pins.tsv

# The check must also fail, with its verdict and not an error, on each bad layout in
# tests/cases/two_chain_floorplan. A case's "# expect:" lines must be among the faults and its "# absent:"
# lines must not, so sample_pin_in_macro_row.def fails with the block's spans and passes only with the part's.
TWO_FPCHECK    = $(PYTHON) flow/check_floorplan.py --settings $(TWO_FLOW)/settings.tcl --lef-dir $(PLATFORM_DIR)/lef
TWO_FPCASES   := $(wildcard tests/cases/two_chain_floorplan/*.def)

$(TWO_OUT)/check_floorplan.txt: $(TWO_OUT)/3_place.odb $(STAMPS)/two_fpcheck.sha
	$(TWO_FPCHECK) --floorplan $(TWO_OUT)/1_1_floorplan.def --placed $(TWO_OUT)/3_place.def | tee $@.tmp
	for case in $(TWO_FPCASES); do \
	  result=$(TWO_OUT)/check_floorplan_$$(basename $$case .def).txt; \
	  $(TWO_FPCHECK) --floorplan $$case --placed $$case > $$result; status=$$?; \
	  echo "$$case: $$(tail -1 $$result)"; test $$status -eq 1 || exit 1; \
	  sed -n 's/^# expect: //p' $$case | while read -r line; do grep -qF "$$line" $$result || exit 1; done || exit 1; \
	  sed -n 's/^# absent: //p' $$case | while read -r line; do ! grep -qF "$$line" $$result || exit 1; done || exit 1; \
	done
	mv $@.tmp $@

# CLOCK TREE TO GDS
# The block's stage scripts through links in flow/two_chain, which read the derivative's settings. The
# spare groups go in on the routed database after the repair stage, and the final stage starts from them.
TWO_STAGE_ENV  = $(TWO_ENV) SDC_FILE=$(FLOW_SDC)

STAMP_two_cts     = $(TWO_SETTINGS) flow/cts.tcl $(FLOW_HOOKS)/cts_args.tcl \
                   $(FUNC_SDC) $(FLOW_SDC) $(TWO_OUT)/3_place.def
STAMP_two_route  := $(TWO_SETTINGS) flow/route.tcl $(FUNC_SDC) $(FLOW_SDC) \
                   $(TWO_OUT)/4_cts.def
STAMP_two_eco     = $(TWO_SETTINGS) flow/eco.tcl $(FLOW_HOOKS)/eco_repair.tcl \
                   $(FUNC_SDC) $(FLOW_SDC) $(TWO_OUT)/5_route.def
STAMP_two_spares := $(TWO_SETTINGS) flow/two_chain/spares.tcl $(FUNC_SDC) \
                   $(FLOW_SDC) $(TWO_OUT)/5_eco.def
STAMP_two_final  := $(TWO_SETTINGS) flow/final.tcl $(FUNC_SDC) $(FLOW_SDC) \
                   $(TWO_OUT)/7_spares.def
STAMP_two_gds    := flow/gds_merge.py $(TWO_OUT)/final.def

$(STAMPS)/two_cts.sha: $(TWO_OUT)/3_place.odb
$(STAMPS)/two_route.sha: $(TWO_OUT)/4_cts.odb
$(STAMPS)/two_eco.sha: $(TWO_OUT)/5_route.odb
$(STAMPS)/two_spares.sha: $(TWO_OUT)/5_eco.odb
$(STAMPS)/two_final.sha: $(TWO_OUT)/7_spares.odb
$(STAMPS)/two_gds.sha: $(TWO_OUT)/6_final.odb

.PHONY: two-cts two-route two-eco two-spares two-final two-gds two-flow
two-cts: $(TWO_OUT)/4_cts.odb
two-route: $(TWO_OUT)/5_route.odb
two-eco: $(TWO_OUT)/5_eco.odb
two-spares: $(TWO_OUT)/7_spares.odb
two-final: $(TWO_OUT)/6_final.odb
two-gds: $(TWO_OUT)/final.gds

$(TWO_OUT)/4_cts.def: $(TWO_OUT)/4_cts.odb
$(TWO_OUT)/5_route.def: $(TWO_OUT)/5_route.odb
$(TWO_OUT)/5_eco.def: $(TWO_OUT)/5_eco.odb
$(TWO_OUT)/7_spares.def: $(TWO_OUT)/7_spares.odb
$(TWO_OUT)/final.def $(TWO_OUT)/final.v $(TWO_OUT)/final.spef: $(TWO_OUT)/6_final.odb

$(TWO_OUT)/4_cts.odb: $(STAMPS)/two_cts.sha
	$(TWO_STAGE_ENV) $(FLOW_TIME) $(TWO_LOGS)/4_cts.time $(PNR_RUN_THREADS) $(PLACE_THREADS) \
	  flow/two_chain/cts.tcl > $(TWO_LOGS)/4_cts.log 2>&1 || { tail -20 $(TWO_LOGS)/4_cts.log; exit 1; }
	grep -E "^Clock:" $(TWO_LOGS)/4_cts.log
	head -3 $(TWO_OUT)/4_cts_timing.rpt

$(TWO_OUT)/5_route.odb: $(STAMPS)/two_route.sha
	$(TWO_STAGE_ENV) $(FLOW_TIME) $(TWO_LOGS)/5_route.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) \
	  flow/two_chain/route.tcl > $(TWO_LOGS)/5_route.log 2>&1 || { tail -20 $(TWO_LOGS)/5_route.log; exit 1; }

$(TWO_OUT)/5_eco.odb: $(STAMPS)/two_eco.sha
	$(TWO_STAGE_ENV) $(FLOW_TIME) $(TWO_LOGS)/5_eco.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) \
	  flow/two_chain/eco.tcl > $(TWO_LOGS)/5_eco.log 2>&1 || { tail -20 $(TWO_LOGS)/5_eco.log; exit 1; }

$(TWO_OUT)/7_spares.odb: $(STAMPS)/two_spares.sha
	$(TWO_STAGE_ENV) $(FLOW_TIME) $(TWO_LOGS)/7_spares.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) \
	  flow/two_chain/spares.tcl > $(TWO_LOGS)/7_spares.log 2>&1 || { tail -20 $(TWO_LOGS)/7_spares.log; exit 1; }
	grep -E "^Spares:" $(TWO_LOGS)/7_spares.log

$(TWO_OUT)/6_final.odb: $(STAMPS)/two_final.sha
	FINAL_FROM=7_spares $(TWO_STAGE_ENV) $(FLOW_TIME) $(TWO_LOGS)/6_final.time $(PNR_RUN_THREADS) $(ROUTE_THREADS) \
	  flow/two_chain/final.tcl > $(TWO_LOGS)/6_final.log 2>&1 || { tail -20 $(TWO_LOGS)/6_final.log; exit 1; }
	head -12 $(TWO_OUT)/6_final_timing.rpt

$(TWO_OUT)/final.gds: $(STAMPS)/two_gds.sha
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(TWO_OUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram_*' --empty 'fakeregfile_*' \
	  --out $@.tmp > $(TWO_LOGS)/6_gds.log 2>&1 || { tail -20 $(TWO_LOGS)/6_gds.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(TWO_LOGS)/6_gds.log

# MEMORY MAP
# The arrays at one lane on the release's shapes, which the release macro list of the views counts against.
TWO_MEMORY_MAP := $(TWO_DIR)/memory_map.json

$(TWO_MEMORY_MAP): $(PLATFORM_DIR).manifest $(TWO_NETLIST) $(STAMPS)/map.sha
	mkdir -p $(TWO_DIR)
	$(PYTHON) flow/memory_map.py --platform $(PLATFORM_DIR) --arrays $(RELEASE_DATA) --lanes $(TWO_LANES) \
	  --netlist $(TWO_NETLIST) --top $(TWO_DESIGN) --json $@ | tee $(TWO_DIR)/memory_map.txt

# HAND-OFF VIEWS
# The block's view rules (flow/views.mk) in a make of its own with the part's names, so both levels' views
# come from one set of rules and the part's land in build/2ch/views. The view check runs in that make too,
# with its bad cases.
.PHONY: two-views
two-views: two-gds $(TWO_MEMORY_MAP)
	$(MAKE) --no-print-directory VIEW_LEVEL=two_chain views

# PICTURES
# The routed part with its wires, and the small picture for the README (macros by kind, cells, pins).
.PHONY: two-picture two-picture-small
two-picture: $(TWO_OUT)/$(TWO_DESIGN).png
two-picture-small: $(TWO_OUT)/$(TWO_DESIGN)_small.png

$(TWO_OUT)/$(TWO_DESIGN).png: $(TWO_OUT)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TWO_OUT)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(TWO_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TWO_LOGS)/picture.log; exit 1; }

$(TWO_OUT)/$(TWO_DESIGN)_small.png: $(TWO_OUT)/6_final.odb flow/picture_small.py
	$(KLAYOUT_PYTHON) flow/picture_small.py --def $(TWO_OUT)/final.def $(addprefix --lef ,$(GDS_LEFS)) \
	  --width $(PICTURE_SMALL_WIDTH) --out $@ > $(TWO_LOGS)/picture_small.log 2>&1 \
	  || { tail -20 $(TWO_LOGS)/picture_small.log; exit 1; }
	tail -1 $(TWO_LOGS)/picture_small.log
