# HAND-OFF VIEWS
# The routed block as it is handed over: layout, abstract, a timing model for each corner, netlist, DEF,
# wires, both modes' constraints and the memory macros it uses, with a manifest of their digests.
# The views depend on the layout's files, whose stamps are checked on every call, so make -n lists every
# stage of the layout. To make the block's views of the layout at hand without remaking it, name its files
# with -o (the part's layout is in build/2ch/flow):
#   make views -o $PWD/build/eco/flow/6_final.odb -o $PWD/build/eco/flow/final.spef
#     -o $PWD/build/eco/flow/final.gds -o $PWD/build/eco/flow/final.v -o $PWD/build/eco/flow/final.def
#     -o $PWD/build/platform/asap7.manifest -o build/memory_map.json
# A level's names, listed below, are set in the Makefile by VIEW_LEVEL: unset for the block, two_chain for
# the part, whose views come from a make of its own (two-views in flow/two_chain.mk).
$(foreach name,VIEW_DESIGN VIEWS_DIR VIEWS_WORK VIEW_SETTINGS VIEW_SCRIPT VIEW_MEMORY_MAP FINAL_OUT,\
  $(if $(filter file,$(origin $(name))),,$(error $(name) is not set by the Makefile's VIEW_LEVEL block)))
VIEW_STAMPS  := $(VIEWS_WORK)/stamps
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_DB      := $(FINAL_OUT)/6_final.odb
VIEW_SPEF    := $(FINAL_OUT)/final.spef
VIEW_SDC     := $(VIEWS_WORK)/func_no_driver.sdc

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(VIEW_DESIGN), .gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  .v .def .spef $(foreach mode,$(VIEW_MODES),_$(mode).sdc) _macros.txt)
VIEW_MANIFEST := $(VIEWS_DIR)/$(VIEW_DESIGN).sha256
VIEW_BUDGETS  := $(foreach mode,$(VIEW_MODES),\
                   $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/budgets_$(mode)_$(corner).txt))

# The measured arrivals stay for the record.
.SECONDARY: $(VIEW_BUDGETS)

STAMP_viewsdc     := flow/drop_driving_cell.py $(FUNC_SDC)
STAMP_viewlef     := $(VIEW_SETTINGS) $(VIEW_SCRIPT) $(PLATFORM_DIR).manifest $(VIEW_DB)
STAMP_viewlib     := $(VIEW_SETTINGS) $(VIEW_SCRIPT) $(PLATFORM_DIR).manifest $(VIEW_DB) $(VIEW_SPEF)
STAMP_viewbudgets := $(VIEW_SETTINGS) $(VIEW_SCRIPT) $(PLATFORM_DIR).manifest $(VIEW_DB) $(VIEW_SPEF) \
                     $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)
STAMP_viewmodes   := flow/standalone_sdc.py
STAMP_viewgds     := $(FINAL_OUT)/final.gds
STAMP_viewnet     := $(FINAL_OUT)/final.v
STAMP_viewdef     := $(FINAL_OUT)/final.def
STAMP_viewspef    := $(VIEW_SPEF)
STAMP_viewmacros  := flow/macro_list.py flow/check_release.py flow/release.py $(RELEASE_DATA) \
                     $(VIEW_MEMORY_MAP) rtl/models
STAMP_viewcheck   := flow/check_views.py flow/drop_driving_cell.py flow/macro_list.py flow/standalone_sdc.py \
                     tests/cases/views tests/cases/release_withdrawn.def tests/cases/release_withdrawn.v \
                     tests/cases/release_withdrawn_gds.py

$(VIEW_STAMPS)/%.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(STAMP_$*)

$(VIEW_STAMPS)/viewlef.sha: $(PLATFORM_DIR).manifest $(VIEW_DB)
$(VIEW_STAMPS)/viewlib.sha: $(PLATFORM_DIR).manifest $(VIEW_DB) $(VIEW_SPEF)
$(VIEW_STAMPS)/viewbudgets.sha: $(PLATFORM_DIR).manifest $(VIEW_DB) $(VIEW_SPEF)
$(VIEW_STAMPS)/viewgds.sha: $(FINAL_OUT)/final.gds
$(VIEW_STAMPS)/viewnet.sha: $(FINAL_OUT)/final.v
$(VIEW_STAMPS)/viewdef.sha: $(FINAL_OUT)/final.def
$(VIEW_STAMPS)/viewspef.sha: $(VIEW_SPEF)
$(VIEW_STAMPS)/viewmacros.sha: $(PLATFORM_DIR).manifest $(VIEW_MEMORY_MAP)

.PHONY: views check-views

views: $(VIEW_MANIFEST) check-views
check-views: $(VIEWS_WORK)/check.txt

# TIMING MODELS
# Every corner in a session of its own, from the functional constraints without their port drivers. The
# SPEF is one extraction, because the platform's rules hold a single process model, so all three models
# read the same wires. The memory macros have typical views only, which serve every corner.
$(VIEW_SDC): $(VIEW_STAMPS)/viewsdc.sha
	mkdir -p $(VIEWS_WORK)
	$(PYTHON) flow/drop_driving_cell.py $(FUNC_SDC) $@

$(VIEWS_DIR)/$(VIEW_DESIGN)_%.lib: $(VIEW_SDC) $(VIEW_STAMPS)/viewlib.sha
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEW_SDC) \
	  VIEW_LIB=$@.tmp DESIGN=$(VIEW_DESIGN) $(FLOW_TIME) $(VIEWS_WORK)/$*.time $(PNR_RUN) $(VIEW_SCRIPT) > $(VIEWS_WORK)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	mv $@.tmp $@

# ABSTRACT
$(VIEWS_DIR)/$(VIEW_DESIGN).lef: $(VIEW_STAMPS)/viewlef.sha
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_DB=$(VIEW_DB) VIEW_LEF=$@.tmp DESIGN=$(VIEW_DESIGN) $(FLOW_TIME) $(VIEWS_WORK)/lef.time $(PNR_RUN) $(VIEW_SCRIPT) \
	  > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }
	mv $@.tmp $@

# COPIES OF THE LAYOUT
$(VIEWS_DIR)/$(VIEW_DESIGN).gds: $(VIEW_STAMPS)/viewgds.sha
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_OUT)/final.gds $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/$(VIEW_DESIGN).v: $(VIEW_STAMPS)/viewnet.sha
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_OUT)/final.v $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/$(VIEW_DESIGN).def: $(VIEW_STAMPS)/viewdef.sha
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_OUT)/final.def $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/$(VIEW_DESIGN).spef: $(VIEW_STAMPS)/viewspef.sha
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_SPEF) $@.tmp
	mv $@.tmp $@

# STAND-ALONE CONSTRAINTS
# Each mode's constraints count their port budgets from the clock arrival that the sign-off command's
# at_mean_arrival measures, which a receiving team cannot run. A session a mode and corner measures those
# arrivals on the routed block and the slack at every port. The SDC written from them is then timed in a
# session of its own at every corner. Inputs must keep their slack. Outputs may lose slack but never gain it, because a number cannot
# carry the common clock path credit that the reference register gave them.
$(VIEWS_WORK)/budgets_%.txt: $(VIEW_STAMPS)/viewbudgets.sha
	mkdir -p $(VIEWS_WORK)
	VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) \
	  VIEW_SDC=constraints/$(firstword $(subst _, ,$*)).sdc VIEW_BUDGETS=$@.tmp VIEW_SLACKS=$(VIEWS_WORK)/slacks_$*.txt \
	  DESIGN=$(VIEW_DESIGN) $(FLOW_TIME) $(VIEWS_WORK)/budgets_$*.time $(PNR_RUN) $(VIEW_SCRIPT) > $(VIEWS_WORK)/budgets_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/budgets_$*.log; exit 1; }
	mv $@.tmp $@

$(VIEWS_DIR)/$(VIEW_DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/budgets_%_$(corner).txt) \
                              $(VIEW_STAMPS)/viewmodes.sha
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/standalone_sdc.py write --sdc constraints/$*.sdc --design $(VIEW_DESIGN) --database $(VIEW_DB) \
	  --spef $(VIEW_SPEF) $(foreach corner,$(VIEW_CORNERS),--arrivals $(corner)=$(VIEWS_WORK)/budgets_$*_$(corner).txt) \
	  --out $(VIEWS_WORK)/$*.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS_WORK)/$*.sdc \
	    VIEW_SLACKS=$(VIEWS_WORK)/alone_$*_$$corner.txt DESIGN=$(VIEW_DESIGN) $(FLOW_TIME) $(VIEWS_WORK)/alone_$*_$$corner.time \
	    $(PNR_RUN) $(VIEW_SCRIPT) > $(VIEWS_WORK)/alone_$*_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/alone_$*_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/standalone_sdc.py compare --label "$* $$corner" --reference $(VIEWS_WORK)/slacks_$*_$$corner.txt \
	    --alone $(VIEWS_WORK)/alone_$*_$$corner.txt 2>&1 || exit 1; \
	done | tee $(VIEWS_WORK)/$*_sdc.txt
	cp $(VIEWS_WORK)/$*.sdc $@.tmp
	mv $@.tmp $@

# MEMORY MACROS
# Only release shapes may stand in the netlist, DEF and GDS that are handed over.
$(VIEWS_DIR)/$(VIEW_DESIGN)_macros.txt: $(addprefix $(VIEWS_DIR)/$(VIEW_DESIGN),.v .def .gds) $(VIEW_STAMPS)/viewmacros.sha
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(PYTHON) flow/check_release.py --platform $(PLATFORM_DIR) --kit $(KIT_DIR) --release $(RELEASE_DATA) \
	  --netlist $(VIEWS_DIR)/$(VIEW_DESIGN).v --def $(VIEWS_DIR)/$(VIEW_DESIGN).def --gds $(VIEWS_DIR)/$(VIEW_DESIGN).gds \
	  > $(VIEWS_WORK)/release.txt || { cat $(VIEWS_WORK)/release.txt; exit 1; }
	cat $(VIEWS_WORK)/release.txt
	$(PYTHON) flow/macro_list.py --platform $(PLATFORM_DIR) --release $(RELEASE_DATA) --models rtl/models \
	  --memory-map $(VIEW_MEMORY_MAP) --netlist $(VIEWS_DIR)/$(VIEW_DESIGN).v --def $(VIEWS_DIR)/$(VIEW_DESIGN).def \
	  --gds $(VIEWS_DIR)/$(VIEW_DESIGN).gds --out $@.tmp
	mv $@.tmp $@

# MANIFEST
# Other runs can rewrite the layout while its views are made. The inputs are stamped again first, and a
# changed stamp leaves the folder without a manifest, so that the next call makes those views again.
VIEW_INPUTS := viewlef viewlib viewbudgets viewmodes viewgds viewnet viewdef viewspef viewmacros

$(VIEW_MANIFEST): $(VIEW_FILES)
	rm -f $@
	changed="$$($(foreach stamp,$(VIEW_INPUTS),$(PYTHON) flow/stamp.py $(VIEW_STAMPS)/$(stamp).sha $(STAMP_$(stamp)) &&) true)" \
	  && test -z "$$changed" || { echo "$$changed"; echo "views: the layout changed while its views were made"; exit 1; }
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)) > $(notdir $@).tmp
	mv $@.tmp $@
	ls -l $(VIEW_FILES)

# CHECK OF THE VIEWS
# The check must also fail, with its verdict, on a LEF that lacks a pin and on an empty view, and against
# the small routed tile on a LEF with one fault each in its outline, a pin's layer, a pin's edge and an
# obstruction, and on an SDC that reads files. The comparison of port slacks must refuse an input that
# moved and an output that got better, the driver filter an SDC that has no driver to leave out, and the
# macro list a layout with a withdrawn macro.
CHECK_VIEWS := $(PYTHON) flow/check_views.py
TILE_CHECK  := $(CHECK_VIEWS) --design tile --netlist tests/cases/views/ports.v --def tests/cases/views/tile.def

# A bad tile case must exit 1 with exactly one fault, the one that the pattern names.
define tile_bad_case
$(TILE_CHECK) $(2) > $(VIEWS_WORK)/check_$(1).log 2>&1; status=$$?; cat $(VIEWS_WORK)/check_$(1).log; \
  test $$status -eq 1 && grep -qx "views: fail, 1 faults" $(VIEWS_WORK)/check_$(1).log \
  && grep -qF "$(3)" $(VIEWS_WORK)/check_$(1).log
endef

$(VIEWS_WORK)/check.txt: $(VIEW_MANIFEST) $(VIEW_SDC) $(VIEW_STAMPS)/viewcheck.sha
	$(CHECK_VIEWS) --design $(VIEW_DESIGN) --netlist $(VIEWS_DIR)/$(VIEW_DESIGN).v --lef $(VIEWS_DIR)/$(VIEW_DESIGN).lef \
	  --def $(VIEWS_DIR)/$(VIEW_DESIGN).def $(foreach corner,$(VIEW_CORNERS),--lib $(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),--sdc $(VIEWS_DIR)/$(VIEW_DESIGN)_$(mode).sdc) \
	  $(addprefix --file ,$(filter-out %.v %.lef %.def %.lib %.sdc,$(VIEW_FILES))) --manifest $(VIEW_MANIFEST) \
	  | tee $(VIEWS_WORK)/check.log
	$(CHECK_VIEWS) --design tile --netlist tests/cases/views/ports.v --lef tests/cases/views/missing_pin.lef \
	  > $(VIEWS_WORK)/check_pin.log 2>&1; status=$$?; tail -1 $(VIEWS_WORK)/check_pin.log; \
	  test $$status -eq 1 && grep -q "^views: LEF .* lacks 1 of the netlist's ports: din\[1\]$$" \
	  $(VIEWS_WORK)/check_pin.log
	: > $(VIEWS_WORK)/empty.spef
	$(CHECK_VIEWS) --design tile --netlist tests/cases/views/ports.v --lef tests/cases/views/missing_pin.lef \
	  --file $(VIEWS_WORK)/empty.spef > $(VIEWS_WORK)/check_empty.log 2>&1; status=$$?; \
	  cat $(VIEWS_WORK)/check_empty.log; test $$status -eq 1 && grep -q "empty.spef is empty" $(VIEWS_WORK)/check_empty.log
	$(TILE_CHECK) --lef tests/cases/views/tile.lef | tee $(VIEWS_WORK)/check_tile.log
	$(call tile_bad_case,outline,--lef tests/cases/views/bad_outline.lef,outline is 10.8 x 8.64 um)
	$(call tile_bad_case,pin_layer,--lef tests/cases/views/bad_pin_layer.lef,dout on M4 in the DEF)
	$(call tile_bad_case,pin_edge,--lef tests/cases/views/bad_pin_edge.lef,din[2] on the west edge in the DEF)
	$(call tile_bad_case,obstruction,--lef tests/cases/views/bad_obstruction.lef,no obstruction on M3)
	$(call tile_bad_case,sdc,--lef tests/cases/views/tile.lef --sdc tests/cases/views/reads_file.sdc,source at line 7)
	$(PYTHON) flow/standalone_sdc.py compare --label tile --reference tests/cases/views/slacks_signoff.txt \
	  --alone tests/cases/views/slacks_alone_bad.txt > $(VIEWS_WORK)/compare_bad.log 2>&1; status=$$?; \
	  cat $(VIEWS_WORK)/compare_bad.log; test $$status -eq 1 \
	  && grep -q "^sdc tile: din\[0\] setup slack 300.125 ps with the original SDC, 320.125 ps alone$$" $(VIEWS_WORK)/compare_bad.log \
	  && grep -q "^sdc tile: dout hold .* which is better$$" $(VIEWS_WORK)/compare_bad.log
	$(PYTHON) flow/drop_driving_cell.py $(VIEW_SDC) $(VIEWS_WORK)/twice.sdc > $(VIEWS_WORK)/drop_twice.log 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/drop_twice.log; test $$status -eq 1 && grep -q "has no set_driving_cell" \
	  $(VIEWS_WORK)/drop_twice.log
	$(PYTHON) tests/cases/release_withdrawn_gds.py $(VIEWS_WORK)/release_withdrawn.gds
	$(PYTHON) flow/macro_list.py --platform $(PLATFORM_DIR) --release $(RELEASE_DATA) --models rtl/models \
	  --memory-map $(VIEW_MEMORY_MAP) --netlist tests/cases/release_withdrawn.v \
	  --def tests/cases/release_withdrawn.def --gds $(VIEWS_WORK)/release_withdrawn.gds \
	  --out $(VIEWS_WORK)/macros_bad.txt > $(VIEWS_WORK)/macros_bad.log 2>&1; status=$$?; \
	  cat $(VIEWS_WORK)/macros_bad.log; test $$status -eq 1 \
	  && grep -q "^macros: fakeram_256x128: not a shape of the release" $(VIEWS_WORK)/macros_bad.log \
	  && grep -q "^macros: fakeram_256x128: 1 instances in" $(VIEWS_WORK)/macros_bad.log \
	  && grep -q "^macros: fakeram_256x128: .* defines or refers to it" $(VIEWS_WORK)/macros_bad.log
	{ tail -1 $(VIEWS_WORK)/check.log; echo "bad case: $$(grep lacks $(VIEWS_WORK)/check_pin.log)"; \
	  echo "bad case: $$(cat $(VIEWS_WORK)/check_empty.log)"; \
	  for case in outline pin_layer pin_edge obstruction sdc; do \
	    echo "bad case: $$(grep -v '^views: fail' $(VIEWS_WORK)/check_$$case.log)"; done; \
	  grep "^sdc tile: [a-z]" $(VIEWS_WORK)/compare_bad.log | grep -v "fail," | sed 's/^/bad case: /'; \
	  echo "bad case: $$(cat $(VIEWS_WORK)/drop_twice.log)"; \
	  grep "^macros: fakeram_256x128" $(VIEWS_WORK)/macros_bad.log | sed 's/^/bad case: /'; } > $@
	cat $@
