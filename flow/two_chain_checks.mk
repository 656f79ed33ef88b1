# ---------------------------------------------------------------------------------------------------------
# CHECKS OF THE TWO-CHAIN PART
# The block's own checks, release shapes and route check on the part's layout, with its settings and names.
# Results and stamps land below build/2ch/checks, so the block's never move. The names of flow/checks.mk
# that serve both (OWN_THREADS, OWN_TIMEOUT, SIM_HOOK, OWN_SPARES, WEAK_BUFFER) are read when a recipe runs,
# because that file is included after this one.
TWO_CHECKS_DIR      := $(TWO_DIR)/checks
TWO_OWN_WORK        := $(TWO_CHECKS_DIR)/work
TWO_CHECK_STAMPS    := $(TWO_CHECKS_DIR)/stamps
TWO_OWN_SETTINGS    := $(TWO_FLOW)/settings.tcl
TWO_OWN_NETLIST     := $(TWO_OUT)/final.v
TWO_OWN_CHAINS      := $(TWO_OUT)/scan_chains.txt
TWO_OWN_FLOORPLAN_DEF := $(TWO_OUT)/1_1_floorplan.def
TWO_OWN_PLACED_DEF  := $(TWO_OUT)/3_place.def
TWO_OWN_ROUTED_DEF  := $(TWO_OUT)/final.def
TWO_OWN_SPEF        := $(TWO_OUT)/final.spef
TWO_OWN_DEFINE      := --define $(TWO_DEFINES)

# Reach of every spare kind, derived in the specification's section Two-chain part, Spare cells.
TWO_SPARE_REACH_UM  := 92

# Macro clock pins of the part: 20 fakeram_256x64 clocks and the write and read clocks of 4 register files.
TWO_GATE_PINS       := 28

$(TWO_OUT)/scan_chains.txt: $(TWO_OUT)/3_place.odb

# CONTENT STAMPS
$(TWO_CHECK_STAMPS)/%.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(STAMP_two_$*)

STAMP_two_ownsim     = flow/simulation.py $(SIM_HOOK) rtl/models
STAMP_two_ownscan    = flow/check_scan_shift.py tb/scan_shift_tb.sv tests/cases/scan_shift
STAMP_two_ownreset   = flow/check_reset_x.py tb/reset_x_tb.sv tests/cases/reset_x doc/specification.rst
STAMP_two_ownvt      = flow/cell_report.py flow/release.py tests/cases/vt_share
STAMP_two_ownutil    = flow/check_utilisation.py flow/check_floorplan.py $(TWO_SETTINGS) tests/cases/utilisation
STAMP_two_ownclock   = flow/clock_report.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAMP_two_owninsert  = flow/check_insertion.py flow/check_floorplan.py $(TWO_SETTINGS) tests/cases/insertion
STAMP_two_ownhold    = flow/sram_hold_report.py flow/check_insertion.py tests/cases/insertion
STAMP_two_ownrouted  = flow/check_routed.py flow/check_floorplan.py flow/check_utilisation.py $(TWO_SETTINGS) \
                       $(TWO_FLOW)/pins.tsv flow/check_scan_shift.py flow/simulation.py tests/cases/floorplan \
                       tests/cases/routed
STAMP_two_ownspare   = flow/check_spare_reach.py flow/check_floorplan.py flow/two_chain_checks.mk \
                       tests/cases/spare_reach
STAMP_two_release    = flow/check_release.py flow/release.py $(RELEASE_DATA) tests/cases/release_withdrawn.v \
                       tests/cases/release_withdrawn.def tests/cases/release_withdrawn_gds.py
STAMP_two_routecheck = flow/check_route.py tb/pending tests/cases/route_check

.PHONY: two-own-checks two-check-scan-shift two-check-reset-x two-check-vt-share two-check-utilisation \
        two-check-insertion two-check-sram-hold two-check-routed two-check-spare-reach two-check-release \
        two-check-route two-check-gates

two-own-checks: two-check-scan-shift two-check-reset-x two-check-vt-share two-check-utilisation \
                two-check-insertion two-check-sram-hold two-check-routed two-check-spare-reach
two-check-scan-shift: $(TWO_CHECKS_DIR)/scan_shift.txt
two-check-reset-x: $(TWO_CHECKS_DIR)/reset_x.txt
two-check-vt-share: $(TWO_CHECKS_DIR)/vt_share.txt
two-check-utilisation: $(TWO_CHECKS_DIR)/utilisation.txt
two-check-insertion: $(TWO_CHECKS_DIR)/insertion.txt
two-check-sram-hold: $(TWO_CHECKS_DIR)/sram_hold.txt
two-check-routed: $(TWO_CHECKS_DIR)/routed.txt
two-check-spare-reach: $(TWO_CHECKS_DIR)/spare_reach.txt
two-check-release: $(TWO_CHECKS_DIR)/check_release.txt
two-check-route: $(TWO_CHECKS_DIR)/check_route.txt

# SCAN SHIFT
# The bench instantiates the part when LORIKEET_LANES is defined. The bad cases are the block's: chain 5
# one stage short, and the first spare flop with its clock pin off the tie-low net.
TWO_SCAN_SHIFT = $(PYTHON) flow/check_scan_shift.py --chains $(TWO_OWN_CHAINS) --platform $(PLATFORM_DIR) \
  --models rtl/models --bench tb/scan_shift_tb.sv --simulator $(SIM_HOOK) --threads $(OWN_THREADS) \
  --timeout $(OWN_TIMEOUT) --spares '$(OWN_SPARES)' $(TWO_OWN_DEFINE)

$(TWO_CHECKS_DIR)/scan_shift.txt: $(TWO_OWN_NETLIST) $(TWO_OWN_CHAINS) $(PLATFORM_DIR).manifest \
                                  $(TWO_CHECK_STAMPS)/ownsim.sha $(TWO_CHECK_STAMPS)/ownscan.sha
	mkdir -p $(TWO_OWN_WORK)
	$(TWO_SCAN_SHIFT) --netlist $(TWO_OWN_NETLIST) --work $(TWO_OWN_WORK)/scan_shift | tee $(TWO_OWN_WORK)/scan_shift.log
	$(PYTHON) tests/cases/scan_shift/bypass_stage.py $(TWO_OWN_NETLIST) $(TWO_OWN_CHAINS) \
	  $(TWO_OWN_WORK)/scan_shift_bad.v 5
	$(TWO_SCAN_SHIFT) --netlist $(TWO_OWN_WORK)/scan_shift_bad.v --work $(TWO_OWN_WORK)/scan_shift_bad \
	  > $(TWO_OWN_WORK)/scan_shift_bad.log; status=$$?; tail -1 $(TWO_OWN_WORK)/scan_shift_bad.log; \
	  test $$status -eq 1 && tail -1 $(TWO_OWN_WORK)/scan_shift_bad.log | grep -q "^scan_shift: fail, .* on chain 5 "
	$(PYTHON) tests/cases/scan_shift/loose_spare.py $(TWO_OWN_NETLIST) $(TWO_OWN_WORK)/scan_shift_spare.v \
	  spare_00_sdfhx1_0
	$(TWO_SCAN_SHIFT) --netlist $(TWO_OWN_WORK)/scan_shift_spare.v --work $(TWO_OWN_WORK)/scan_shift_spare \
	  > $(TWO_OWN_WORK)/scan_shift_spare.log; status=$$?; grep "spare flops have" $(TWO_OWN_WORK)/scan_shift_spare.log; \
	  test $$status -eq 1 && grep -q "^FAIL 1 spare flops have a clock, data or scan pin" \
	  $(TWO_OWN_WORK)/scan_shift_spare.log
	rm -f $(TWO_OWN_WORK)/scan_shift_bad.v $(TWO_OWN_WORK)/scan_shift_spare.v
	{ grep "^spares:" $(TWO_OWN_WORK)/scan_shift.log; tail -1 $(TWO_OWN_WORK)/scan_shift.log; \
	  echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/scan_shift_bad.log)"; \
	  echo "bad spare: $$(grep 'spare flops have' $(TWO_OWN_WORK)/scan_shift_spare.log)"; } > $@

# FOUR-STATE RESET
# The netlist and the part's RTL, both from X. The bad case is the block's, on the part's netlist.
TWO_RESET_X = $(PYTHON) flow/check_reset_x.py --spec doc/specification.rst --platform $(PLATFORM_DIR) \
  --models rtl/models --bench tb/reset_x_tb.sv --simulator $(SIM_HOOK) --threads $(OWN_THREADS) \
  --timeout $(OWN_TIMEOUT) $(TWO_OWN_DEFINE)

$(TWO_CHECKS_DIR)/reset_x.txt: $(TWO_OWN_NETLIST) $(TWO_JSON) $(PLATFORM_DIR).manifest $(TWO_CHECK_STAMPS)/ownsim.sha \
                               $(TWO_CHECK_STAMPS)/ownreset.sha
	mkdir -p $(TWO_OWN_WORK)
	$(TWO_RESET_X) --netlist $(TWO_OWN_NETLIST) --work $(TWO_OWN_WORK)/reset_x | tee $(TWO_OWN_WORK)/reset_x.log
	$(TWO_RESET_X) --rtl $(TWO_JSON) --work $(TWO_OWN_WORK)/reset_x_rtl | tee $(TWO_OWN_WORK)/reset_x_rtl.log
	$(PYTHON) tests/cases/reset_x/drop_reset.py $(TWO_OWN_NETLIST) $(TWO_OWN_WORK)/reset_x_bad.v rpt_valid \
	  rst_core_n $(PLATFORM_DIR)/lib/NLDM
	$(TWO_RESET_X) --netlist $(TWO_OWN_WORK)/reset_x_bad.v --work $(TWO_OWN_WORK)/reset_x_bad \
	  > $(TWO_OWN_WORK)/reset_x_bad.log; status=$$?; tail -1 $(TWO_OWN_WORK)/reset_x_bad.log; \
	  test $$status -eq 1 && tail -1 $(TWO_OWN_WORK)/reset_x_bad.log | grep -q "^reset_x: fail, .* rpt_valid is unknown"
	rm -f $(TWO_OWN_WORK)/reset_x_bad.v
	{ tail -1 $(TWO_OWN_WORK)/reset_x.log; tail -1 $(TWO_OWN_WORK)/reset_x_rtl.log; \
	  echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/reset_x_bad.log)"; } > $@

# SLVT SHARE
TWO_VT_SHARE = $(PYTHON) flow/cell_report.py --platform $(PLATFORM_DIR) --flops 'SDFHx[1-4]_'

$(TWO_CHECKS_DIR)/vt_share.txt: $(TWO_OWN_ROUTED_DEF) $(PLATFORM_DIR).manifest $(TWO_CHECK_STAMPS)/ownvt.sha
	mkdir -p $(TWO_OWN_WORK)
	$(TWO_VT_SHARE) --def $(TWO_OWN_ROUTED_DEF) --json $(TWO_OWN_WORK)/vt_share.json | tee $(TWO_OWN_WORK)/vt_share.log
	$(TWO_VT_SHARE) --def $(TWO_OWN_ROUTED_DEF) --leave-out '$(OWN_SPARES)' \
	  --json $(TWO_OWN_WORK)/vt_share_no_spares.json > $(TWO_OWN_WORK)/vt_share_no_spares.log
	$(TWO_VT_SHARE) --def tests/cases/vt_share/slvt_heavy.def --json $(TWO_OWN_WORK)/vt_share_bad.json \
	  > $(TWO_OWN_WORK)/vt_share_bad.log; status=$$?; tail -1 $(TWO_OWN_WORK)/vt_share_bad.log; \
	  test $$status -eq 1 && grep -q "^cells: SLVT is" $(TWO_OWN_WORK)/vt_share_bad.log
	{ tail -1 $(TWO_OWN_WORK)/vt_share.log; tail -1 $(TWO_OWN_WORK)/vt_share_no_spares.log; \
	  echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/vt_share_bad.log)"; } > $@

# UTILISATION
# Held to the target of the part's settings at the floorplan, measured after placement and routing.
TWO_UTILISATION = $(PYTHON) flow/check_utilisation.py --settings $(TWO_OWN_SETTINGS) --lef-dir $(PLATFORM_DIR)/lef

$(TWO_CHECKS_DIR)/utilisation.txt: $(TWO_OWN_FLOORPLAN_DEF) $(TWO_OWN_PLACED_DEF) $(TWO_OWN_ROUTED_DEF) \
                                   $(PLATFORM_DIR).manifest $(TWO_CHECK_STAMPS)/ownutil.sha
	mkdir -p $(TWO_OWN_WORK)
	$(TWO_UTILISATION) --floorplan $(TWO_OWN_FLOORPLAN_DEF) --placed $(TWO_OWN_PLACED_DEF) \
	  --routed $(TWO_OWN_ROUTED_DEF) --leave-out '$(OWN_SPARES)' | tee $(TWO_OWN_WORK)/utilisation.log
	$(TWO_UTILISATION) --floorplan tests/cases/utilisation/sparse_floorplan.def > $(TWO_OWN_WORK)/utilisation_bad.log; \
	  status=$$?; tail -1 $(TWO_OWN_WORK)/utilisation_bad.log; \
	  test $$status -eq 1 && tail -1 $(TWO_OWN_WORK)/utilisation_bad.log | grep -q "^utilisation: fail, floorplan"
	{ tail -1 $(TWO_OWN_WORK)/utilisation.log; echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/utilisation_bad.log)"; } > $@

# CLOCK REPORTS
# The report reads the block's settings for its libraries alone; with the part's SPEF the outline plays no part.
two_clock_report = CLOCK_DEF=$(1) CLOCK_SPEF=$(TWO_OWN_SPEF) SDC_FILE=$(2) CLOCK_TABLE=$(3) \
  $(PNR_RUN_THREADS) $(OWN_THREADS) flow/clock_report.tcl > $(basename $(3)).log 2>&1 \
  || { tail -20 $(basename $(3)).log; exit 1; }

$(TWO_OWN_WORK)/clock_%.txt: $(TWO_OWN_ROUTED_DEF) $(TWO_OWN_SPEF) constraints/%.sdc $(PLATFORM_DIR).manifest \
                             $(TWO_CHECK_STAMPS)/ownclock.sha
	mkdir -p $(TWO_OWN_WORK)
	$(call two_clock_report,$(TWO_OWN_ROUTED_DEF),constraints/$*.sdc,$@)

# INSERTION DELAY
# The block's bad cases: the clock buffer before the latest register becomes the weakest buffer, and a
# clock arrival is put on a spare flop's pin.
TWO_INSERTION = $(PYTHON) flow/check_insertion.py --settings $(TWO_OWN_SETTINGS) --spares '$(OWN_SPARES)'

$(TWO_CHECKS_DIR)/insertion.txt: $(TWO_OWN_WORK)/clock_func.txt $(TWO_OWN_WORK)/clock_shift.txt \
                                 $(TWO_CHECK_STAMPS)/ownclock.sha $(TWO_CHECK_STAMPS)/owninsert.sha
	$(TWO_INSERTION) --table func=$(TWO_OWN_WORK)/clock_func.txt --table shift=$(TWO_OWN_WORK)/clock_shift.txt \
	  | tee $(TWO_OWN_WORK)/insertion.log
	$(PYTHON) tests/cases/insertion/weaken_clock_buffer.py $(TWO_OWN_ROUTED_DEF) $(TWO_OWN_WORK)/insertion_bad.def \
	  "$$(awk '$$1 == "clk_core" && $$2 == "slow" && $$3 == "func" {print $$NF}' $(TWO_OWN_WORK)/insertion.log)" \
	  $(WEAK_BUFFER)
	$(call two_clock_report,$(TWO_OWN_WORK)/insertion_bad.def,$(FUNC_SDC),$(TWO_OWN_WORK)/insertion_bad_func.txt)
	rm -f $(TWO_OWN_WORK)/insertion_bad.def
	$(TWO_INSERTION) --table func=$(TWO_OWN_WORK)/insertion_bad_func.txt > $(TWO_OWN_WORK)/insertion_bad.log; \
	  status=$$?; tail -1 $(TWO_OWN_WORK)/insertion_bad.log; test $$status -eq 1 \
	  && tail -1 $(TWO_OWN_WORK)/insertion_bad.log | grep -q "^insertion: fail, clk_core largest"
	sed '0,/^latency\tclk_core\tslow\tregister\t[^\t]*\//s//latency\tclk_core\tslow\tregister\tspare_99_sdfhx1_0\//' \
	  $(TWO_OWN_WORK)/clock_func.txt > $(TWO_OWN_WORK)/insertion_spare_func.txt
	$(TWO_INSERTION) --table func=$(TWO_OWN_WORK)/insertion_spare_func.txt > $(TWO_OWN_WORK)/insertion_spare.log; \
	  status=$$?; grep "spare flop pin" $(TWO_OWN_WORK)/insertion_spare.log; test $$status -eq 1 \
	  && grep -q "^FAIL spare flop pin spare_99_sdfhx1_0/CLK has a clock arrival" $(TWO_OWN_WORK)/insertion_spare.log
	{ cat $(TWO_OWN_WORK)/insertion.log; echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/insertion_bad.log)"; \
	  echo "bad spare: $$(grep 'spare flop pin' $(TWO_OWN_WORK)/insertion_spare.log)"; } > $@

# SRAM HOLD
# The block's bad case: the buffer before the gate of the macro clock pin with the least lead at the fast
# corner becomes the weakest buffer.
$(TWO_CHECKS_DIR)/sram_hold.txt: $(TWO_OWN_WORK)/clock_func.txt $(TWO_OWN_WORK)/clock_shift.txt \
                                 $(TWO_CHECK_STAMPS)/ownclock.sha $(TWO_CHECK_STAMPS)/ownhold.sha
	$(PYTHON) flow/sram_hold_report.py --table func=$(TWO_OWN_WORK)/clock_func.txt \
	  --table shift=$(TWO_OWN_WORK)/clock_shift.txt | tee $(TWO_OWN_WORK)/sram_hold.log
	$(PYTHON) tests/cases/insertion/weaken_clock_buffer.py $(TWO_OWN_ROUTED_DEF) $(TWO_OWN_WORK)/sram_hold_bad.def \
	  "$$(awk '$$1 == "lead" && $$2 == "fast" {print $$NF; exit}' $(TWO_OWN_WORK)/sram_hold.log)" $(WEAK_BUFFER)
	$(call two_clock_report,$(TWO_OWN_WORK)/sram_hold_bad.def,$(FUNC_SDC),$(TWO_OWN_WORK)/sram_hold_bad_func.txt)
	rm -f $(TWO_OWN_WORK)/sram_hold_bad.def
	$(PYTHON) flow/sram_hold_report.py --table func=$(TWO_OWN_WORK)/sram_hold_bad_func.txt \
	  > $(TWO_OWN_WORK)/sram_hold_bad.log; status=$$?; tail -1 $(TWO_OWN_WORK)/sram_hold_bad.log; \
	  test $$status -eq 1 && tail -1 $(TWO_OWN_WORK)/sram_hold_bad.log | grep -q "^sram_hold: fail, "
	{ cat $(TWO_OWN_WORK)/sram_hold.log; echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/sram_hold_bad.log)"; } > $@

# ROUTED LAYOUT
# The block's small bad layouts, judged with the part's settings: they fail on the same faults alone.
TWO_ROUTED     = $(PYTHON) flow/check_routed.py --settings $(TWO_OWN_SETTINGS) --lef-dir $(PLATFORM_DIR)/lef
TWO_ROUTED_BAD = $(TWO_ROUTED) --floorplan tests/cases/floorplan/routed_m8.def \
  --routed tests/cases/floorplan/routed_m8.def --chains tests/cases/floorplan/routed_m8_chains.txt

$(TWO_CHECKS_DIR)/routed.txt: $(TWO_OWN_FLOORPLAN_DEF) $(TWO_OWN_ROUTED_DEF) $(TWO_OWN_NETLIST) $(TWO_OWN_CHAINS) \
                              $(PLATFORM_DIR).manifest $(TWO_CHECK_STAMPS)/ownrouted.sha
	mkdir -p $(TWO_OWN_WORK)
	$(TWO_ROUTED) --floorplan $(TWO_OWN_FLOORPLAN_DEF) --routed $(TWO_OWN_ROUTED_DEF) --netlist $(TWO_OWN_NETLIST) \
	  --chains $(TWO_OWN_CHAINS) | tee $(TWO_OWN_WORK)/routed.log
	$(TWO_ROUTED_BAD) --netlist tests/cases/floorplan/routed_m8.v > $(TWO_OWN_WORK)/routed_bad.log; status=$$?; \
	  tail -1 $(TWO_OWN_WORK)/routed_bad.log; test $$status -eq 1 \
	  && grep -q "^FAIL 1 signal nets are wired on M8" $(TWO_OWN_WORK)/routed_bad.log \
	  && tail -1 $(TWO_OWN_WORK)/routed_bad.log | grep -q "^check_routed: fail, 1 faults"
	$(TWO_ROUTED_BAD) --netlist tests/cases/floorplan/routed_chain_break.v > $(TWO_OWN_WORK)/routed_bad_chain.log; \
	  status=$$?; grep "^FAIL chain" $(TWO_OWN_WORK)/routed_bad_chain.log; test $$status -eq 1 \
	  && grep -q "^FAIL chain 5: scan_in\[5\] reaches nothing" $(TWO_OWN_WORK)/routed_bad_chain.log
	$(TWO_ROUTED_BAD) --netlist tests/cases/floorplan/routed_m8.v --chains tests/cases/routed/chains_short.txt \
	  > $(TWO_OWN_WORK)/routed_bad_list.log; status=$$?; tail -1 $(TWO_OWN_WORK)/routed_bad_list.log; \
	  test $$status -eq 2 && tail -1 $(TWO_OWN_WORK)/routed_bad_list.log \
	  | grep -q "chain 5 in .* lists 1 flops under a length of 2"
	{ tail -1 $(TWO_OWN_WORK)/routed.log; echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/routed_bad.log)"; \
	  echo "bad chain: $$(grep '^FAIL chain 5' $(TWO_OWN_WORK)/routed_bad_chain.log)"; \
	  echo "bad list: $$(tail -1 $(TWO_OWN_WORK)/routed_bad_list.log)"; } > $@

# SPARE REACH
# The block's bad cases. far_xor.def leaves a register 94.26 um from the nearest XOR2x1, beyond the part's
# bound as well, though by 2.3 um only.
TWO_SPARE_REACH = $(PYTHON) flow/check_spare_reach.py --lef-dir $(PLATFORM_DIR)/lef \
  --bound-um $(TWO_SPARE_REACH_UM) --spares '$(OWN_SPARES)'

$(TWO_CHECKS_DIR)/spare_reach.txt: $(TWO_OWN_ROUTED_DEF) $(PLATFORM_DIR).manifest $(TWO_CHECK_STAMPS)/ownspare.sha
	mkdir -p $(TWO_OWN_WORK)
	$(TWO_SPARE_REACH) --def $(TWO_OWN_ROUTED_DEF) | tee $(TWO_OWN_WORK)/spare_reach.log
	$(TWO_SPARE_REACH) --def tests/cases/spare_reach/far_xor.def > $(TWO_OWN_WORK)/spare_reach_bad.log; status=$$?; \
	  tail -1 $(TWO_OWN_WORK)/spare_reach_bad.log; test $$status -eq 1 && tail -1 $(TWO_OWN_WORK)/spare_reach_bad.log \
	  | grep -q "^spare reach: fail, 1 of 8 kinds reach beyond .*: XOR2x1 .* at u_core.flag_q_reg$$"
	$(TWO_SPARE_REACH) --def tests/cases/spare_reach/no_flop.def > $(TWO_OWN_WORK)/spare_reach_kind.log; status=$$?; \
	  tail -1 $(TWO_OWN_WORK)/spare_reach_kind.log; test $$status -eq 2 && tail -1 $(TWO_OWN_WORK)/spare_reach_kind.log \
	  | grep -q "^spare reach: fail, cannot judge, no spare cell of SDFHx1 "
	$(TWO_SPARE_REACH) --def tests/cases/spare_reach/broken_line.def > $(TWO_OWN_WORK)/spare_reach_line.log; \
	  status=$$?; tail -1 $(TWO_OWN_WORK)/spare_reach_line.log; test $$status -eq 2 \
	  && tail -1 $(TWO_OWN_WORK)/spare_reach_line.log | grep -q "^spare reach: fail, cannot judge, line 65 of .* can't be parsed"
	{ cat $(TWO_OWN_WORK)/spare_reach.log; echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/spare_reach_bad.log)"; \
	  echo "bad kind: $$(tail -1 $(TWO_OWN_WORK)/spare_reach_kind.log)"; \
	  echo "bad line: $$(tail -1 $(TWO_OWN_WORK)/spare_reach_line.log)"; } > $@

# RELEASE SHAPES
# The synthesized and routed netlists, the final DEF and the GDS. Each of the block's withdrawn-shape cases
# must fail.
TWO_RELEASE = $(PYTHON) flow/check_release.py --platform $(PLATFORM_DIR) --kit $(KIT_DIR) --release $(RELEASE_DATA)

$(TWO_CHECKS_DIR)/check_release.txt: $(TWO_NETLIST) $(TWO_OWN_NETLIST) $(TWO_OWN_ROUTED_DEF) $(TWO_OUT)/final.gds \
                                     $(PLATFORM_DIR).manifest $(TWO_CHECK_STAMPS)/release.sha
	mkdir -p $(TWO_OWN_WORK)
	$(TWO_RELEASE) --netlist $(TWO_NETLIST) --netlist $(TWO_OWN_NETLIST) --def $(TWO_OWN_ROUTED_DEF) \
	  --gds $(TWO_OUT)/final.gds > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	$(PYTHON) tests/cases/release_withdrawn_gds.py $(TWO_OWN_WORK)/release_withdrawn.gds
	for input in "--netlist tests/cases/release_withdrawn.v" "--def tests/cases/release_withdrawn.def" \
	             "--gds $(TWO_OWN_WORK)/release_withdrawn.gds"; do \
	  $(TWO_RELEASE) $$input > $(TWO_OWN_WORK)/release_bad.log 2>&1; status=$$?; \
	  grep "which the release withdraws" $(TWO_OWN_WORK)/release_bad.log; test $$status -eq 1 \
	  && grep -q "which the release withdraws" $(TWO_OWN_WORK)/release_bad.log || exit 1; \
	  grep "which the release withdraws" $(TWO_OWN_WORK)/release_bad.log | sed 's/^/bad case: /' >> $@.tmp; \
	done
	mv $@.tmp $@
	cat $@

# ROUTE CHECK
# The part's last detailed route is the spare stage's. The bad cases are the block's.
$(TWO_CHECKS_DIR)/check_route.txt: $(TWO_OUT)/6_final.odb $(TWO_OUT)/7_spares.odb $(TWO_CHECK_STAMPS)/routecheck.sha
	mkdir -p $(TWO_OWN_WORK)
	$(PYTHON) flow/check_route.py --drc $(TWO_OUT)/7_spares_drc.rpt --route $(TWO_OUT)/6_final_route.txt \
	  --timing $(TWO_OUT)/6_final_timing.rpt --pending tb/pending | tee $@.tmp
	$(PYTHON) flow/check_route.py --drc tests/cases/route_check/drc.rpt --route tests/cases/route_check/route.txt \
	  --timing tests/cases/route_check/timing.rpt --pending tests/cases/route_check/pending \
	  > $(TWO_OWN_WORK)/check_route_bad.txt; status=$$?; tail -1 $(TWO_OWN_WORK)/check_route_bad.txt; \
	  test $$status -eq 1
	$(PYTHON) flow/check_route.py --drc tests/cases/route_check/slew/drc.rpt \
	  --route tests/cases/route_check/slew/route.txt --timing tests/cases/route_check/slew/timing.rpt \
	  --pending tests/cases/route_check/slew/pending > $(TWO_OWN_WORK)/check_route_slew.txt; status=$$?; \
	  tail -1 $(TWO_OWN_WORK)/check_route_slew.txt; test $$status -eq 1 \
	  && grep -q "^route check: fail, routed_electrical not in" $(TWO_OWN_WORK)/check_route_slew.txt
	{ echo "bad case: $$(tail -1 $(TWO_OWN_WORK)/check_route_bad.txt)"; \
	  echo "bad slew: $$(tail -1 $(TWO_OWN_WORK)/check_route_slew.txt)"; } >> $@.tmp
	mv $@.tmp $@

# CLOCK GATES
# Reads the part's last whole sign-off run, so it comes after one. Every one of its macro clock pins must be
# within its enabled edges. The bad case is the block's sign-off excerpt, which is judged by the script alone.
TWO_GATES_RUN := $(BUILD)/signoff/$(TWO_DESIGN)

two-check-gates:
	mkdir -p $(TWO_CHECKS_DIR)
	$(CHECK_GATES) --activity tests/cases/gates/activity.tcl --instances tests/cases/gates/instances.tsv \
	  > $(TWO_CHECKS_DIR)/gates_bad.log; status=$$?; tail -1 $(TWO_CHECKS_DIR)/gates_bad.log; \
	  test $$status -eq 1 && grep -q "^gates: fail, 2 of 3 macro clock pins" $(TWO_CHECKS_DIR)/gates_bad.log
	$(CHECK_GATES) --activity $(TWO_GATES_RUN)/activity/activity.tcl \
	  --instances $(TWO_GATES_RUN)/power/instances.tsv | tee $(TWO_CHECKS_DIR)/gates.log
	grep -q "^gates: pass, $(TWO_GATE_PINS) of $(TWO_GATE_PINS) macro clock pins" $(TWO_CHECKS_DIR)/gates.log \
	  || { echo "gates: fail, the part has $(TWO_GATE_PINS) macro clock pins"; exit 1; }
	{ tail -1 $(TWO_CHECKS_DIR)/gates.log; echo "bad case: $$(tail -1 $(TWO_CHECKS_DIR)/gates_bad.log)"; } \
	  > $(TWO_CHECKS_DIR)/gates.txt
