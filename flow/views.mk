# HAND-OFF VIEWS
# The routed block as it is handed over: layout, abstract, a timing model for each corner, netlist, wires,
# both modes' constraints and the memory macros it uses, with a manifest of their digests.
VIEWS_DIR    := $(BUILD)/views
VIEWS_WORK   := $(BUILD)/views_work
VIEW_CORNERS := slow typical fast
VIEW_SDC     := $(VIEWS_WORK)/func_no_driver.sdc

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN), .gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  .v .spef _func.sdc _shift.sdc _macros.txt)
VIEW_MANIFEST := $(VIEWS_DIR)/$(DESIGN).sha256

STAMP_viewsdc    := flow/drop_driving_cell.py $(FUNC_SDC)
STAMP_viewlef    := flow/settings.tcl flow/views.tcl $(PLATFORM_DIR).manifest $(FLOW_OUT)/6_final.odb
STAMP_viewlib    := flow/settings.tcl flow/views.tcl $(PLATFORM_DIR).manifest $(FLOW_OUT)/6_final.odb \
                    $(FLOW_OUT)/final.spef
STAMP_viewgds    := $(FLOW_OUT)/final.gds
STAMP_viewnet    := $(FLOW_OUT)/final.v
STAMP_viewspef   := $(FLOW_OUT)/final.spef
STAMP_viewmodes  := $(FUNC_SDC) $(SHIFT_SDC)
STAMP_viewmacros := flow/macro_list.py flow/check_release.py flow/release.py $(RELEASE_DATA) \
                    $(BUILD)/memory_map.json $(FLOW_OUT)/final.v $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds
STAMP_viewcheck  := flow/check_views.py flow/drop_driving_cell.py flow/macro_list.py tests/cases/views \
                    tests/cases/release_withdrawn.def

$(STAMPS)/viewlef.sha: $(PLATFORM_DIR).manifest $(FLOW_OUT)/6_final.odb
$(STAMPS)/viewlib.sha: $(PLATFORM_DIR).manifest $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/final.spef
$(STAMPS)/viewgds.sha: $(FLOW_OUT)/final.gds
$(STAMPS)/viewnet.sha: $(FLOW_OUT)/final.v
$(STAMPS)/viewspef.sha: $(FLOW_OUT)/final.spef
$(STAMPS)/viewmacros.sha: $(PLATFORM_DIR).manifest $(BUILD)/memory_map.json $(FLOW_OUT)/final.v \
                          $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds

.PHONY: views check-views

views: $(VIEW_MANIFEST) check-views
check-views: $(VIEWS_WORK)/check.txt

# TIMING MODELS
# Every corner in a session of its own, from the functional constraints without their port drivers. The
# SPEF is one extraction, because the platform's rules hold a single process model, so all three models
# read the same wires. The memory macros have typical views only, which serve every corner.
$(VIEW_SDC): $(STAMPS)/viewsdc.sha
	mkdir -p $(VIEWS_WORK)
	$(PYTHON) flow/drop_driving_cell.py $(FUNC_SDC) $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_SDC) $(STAMPS)/viewlib.sha
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_CORNER=$* VIEW_DB=$(FLOW_OUT)/6_final.odb VIEW_SPEF=$(FLOW_OUT)/final.spef VIEW_SDC=$(VIEW_SDC) \
	  VIEW_LIB=$@.tmp $(FLOW_TIME) $(VIEWS_WORK)/$*.time $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	mv $@.tmp $@

# ABSTRACT
$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/viewlef.sha
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW_DB=$(FLOW_OUT)/6_final.odb VIEW_LEF=$@.tmp $(FLOW_TIME) $(VIEWS_WORK)/lef.time $(PNR_RUN) flow/views.tcl \
	  > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }
	mv $@.tmp $@

# COPIES OF THE LAYOUT
$(VIEWS_DIR)/$(DESIGN).gds: $(STAMPS)/viewgds.sha
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_OUT)/final.gds $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/$(DESIGN).v: $(STAMPS)/viewnet.sha
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_OUT)/final.v $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/$(DESIGN).spef: $(STAMPS)/viewspef.sha
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_OUT)/final.spef $@.tmp
	mv $@.tmp $@

# Both modes' constraints as they stand. They source the port budget helper from the sign-off command's
# installed folder, which the receiving team needs as well.
$(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(STAMPS)/viewmodes.sha
	mkdir -p $(VIEWS_DIR)
	cp constraints/$(lastword $(subst _, ,$(basename $(notdir $@)))).sdc $@

# MEMORY MACROS
# Only release shapes may stand in the netlist, DEF and GDS that are handed over.
$(VIEWS_DIR)/$(DESIGN)_macros.txt: $(STAMPS)/viewmacros.sha
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(PYTHON) flow/check_release.py --platform $(PLATFORM_DIR) --kit $(KIT_DIR) --release $(RELEASE_DATA) \
	  --netlist $(FLOW_OUT)/final.v --def $(FLOW_OUT)/final.def --gds $(FLOW_OUT)/final.gds \
	  > $(VIEWS_WORK)/release.txt || { cat $(VIEWS_WORK)/release.txt; exit 1; }
	tail -1 $(VIEWS_WORK)/release.txt
	$(PYTHON) flow/macro_list.py --platform $(PLATFORM_DIR) --release $(RELEASE_DATA) \
	  --memory-map $(BUILD)/memory_map.json --def $(FLOW_OUT)/final.def --gds $(FLOW_OUT)/final.gds --out $@.tmp
	mv $@.tmp $@

# MANIFEST
# Other runs can rewrite the layout while its views are made. The inputs are stamped again first, and a
# changed stamp leaves the folder without a manifest, so that the next call makes those views again.
VIEW_STAMPS := viewlef viewlib viewgds viewnet viewspef viewmodes viewmacros

$(VIEW_MANIFEST): $(VIEW_FILES)
	rm -f $@
	changed="$$($(foreach stamp,$(VIEW_STAMPS),$(PYTHON) flow/stamp.py $(STAMPS)/$(stamp).sha $(STAMP_$(stamp)) &&) true)" \
	  && test -z "$$changed" || { echo "$$changed"; echo "views: the layout changed while its views were made"; exit 1; }
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)) > $(notdir $@).tmp
	mv $@.tmp $@
	ls -l $(VIEW_FILES)

# CHECK OF THE VIEWS
# The check must also fail, with its verdict, on a LEF that lacks a pin and on an empty view. The driver
# filter must refuse an SDC that has no driver to leave out, and the macro list a layout with a withdrawn
# macro.
CHECK_VIEWS := $(PYTHON) flow/check_views.py

$(VIEWS_WORK)/check.txt: $(VIEW_MANIFEST) $(VIEW_SDC) $(STAMPS)/viewcheck.sha
	$(CHECK_VIEWS) --design $(DESIGN) --netlist $(VIEWS_DIR)/$(DESIGN).v --lef $(VIEWS_DIR)/$(DESIGN).lef \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	  $(addprefix --file ,$(filter-out %.v %.lef %.lib,$(VIEW_FILES))) --manifest $(VIEW_MANIFEST) \
	  | tee $(VIEWS_WORK)/check.log
	$(CHECK_VIEWS) --design tile --netlist tests/cases/views/ports.v --lef tests/cases/views/missing_pin.lef \
	  > $(VIEWS_WORK)/check_pin.log 2>&1; status=$$?; tail -1 $(VIEWS_WORK)/check_pin.log; \
	  test $$status -eq 1 && grep -q "^views: LEF .* lacks 1 of the netlist's ports: din\[1\]$$" \
	  $(VIEWS_WORK)/check_pin.log
	: > $(VIEWS_WORK)/empty.spef
	$(CHECK_VIEWS) --design tile --netlist tests/cases/views/ports.v --lef tests/cases/views/missing_pin.lef \
	  --file $(VIEWS_WORK)/empty.spef > $(VIEWS_WORK)/check_empty.log 2>&1; status=$$?; \
	  cat $(VIEWS_WORK)/check_empty.log; test $$status -eq 1 && grep -q "empty.spef is empty" $(VIEWS_WORK)/check_empty.log
	$(PYTHON) flow/drop_driving_cell.py $(VIEW_SDC) $(VIEWS_WORK)/twice.sdc > $(VIEWS_WORK)/drop_twice.log 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/drop_twice.log; test $$status -eq 1 && grep -q "has no set_driving_cell" \
	  $(VIEWS_WORK)/drop_twice.log
	$(PYTHON) flow/macro_list.py --platform $(PLATFORM_DIR) --release $(RELEASE_DATA) \
	  --memory-map $(BUILD)/memory_map.json --def tests/cases/release_withdrawn.def --out $(VIEWS_WORK)/macros_bad.txt \
	  > $(VIEWS_WORK)/macros_bad.log 2>&1; status=$$?; tail -1 $(VIEWS_WORK)/macros_bad.log; \
	  test $$status -eq 1 && grep -q "^macros: fakeram_256x128: not a shape of the release" $(VIEWS_WORK)/macros_bad.log
	{ tail -1 $(VIEWS_WORK)/check.log; echo "bad case: $$(grep lacks $(VIEWS_WORK)/check_pin.log)"; \
	  echo "bad case: $$(cat $(VIEWS_WORK)/check_empty.log)"; echo "bad case: $$(cat $(VIEWS_WORK)/drop_twice.log)"; \
	  echo "bad case: $$(grep "not a shape" $(VIEWS_WORK)/macros_bad.log)"; } > $@
	cat $@
