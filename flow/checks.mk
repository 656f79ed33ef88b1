# PROJECT CHECKS
# Each check must also fail, with its own verdict, on its bad input in tests/cases.
OWN_DIR           := $(CHECKS_DIR)/own
OWN_WORK          := $(OWN_DIR)/work
OWN_THREADS       := 3
OWN_TIMEOUT       := 1800
SIM_HOOK          := tools/gate_sim

# The placed design until routing writes its own netlist and DEF.
OWN_NETLIST       ?= $(LAYOUT_NETLIST)
OWN_CHAINS        ?= $(FLOW_OUT)/scan_chains.txt
OWN_FLOORPLAN_DEF ?= $(FLOW_OUT)/1_1_floorplan.def
OWN_PLACED_DEF    ?= $(FLOW_OUT)/3_place.def
OWN_ROUTED_DEF    ?=
OWN_DEF           ?= $(OWN_PLACED_DEF)

# Extraction of the routed design, one corner. Left empty, the clock runs estimate wires from placement,
# as for a DEF of the clock tree stage.
OWN_SPEF          ?= $(FLOW_OUT)/final.spef
OWN_DESIGN        ?= design.json

# Spare cells of an ECO, measured apart in the SLVT share and the utilisation.
OWN_SPARES        ?= spare_*

# Reach of every spare kind, derived in the specification's Spare cells section.
OWN_SPARE_REACH_UM ?= 81

# Written by the stages beside their databases.
$(FLOW_OUT)/1_1_floorplan.def: $(FLOW_OUT)/1_floorplan.odb
$(FLOW_OUT)/scan_chains.txt: $(FLOW_OUT)/3_place.odb

STAMP_ownsim    := flow/simulation.py $(SIM_HOOK) rtl/models
STAMP_ownscan   := flow/check_scan_shift.py tb/scan_shift_tb.sv tests/cases/scan_shift
STAMP_ownreset  := flow/check_reset_x.py tb/reset_x_tb.sv tests/cases/reset_x doc/specification.rst \
                   design.json $(RTL_FILES) eco/rtl.patch
STAMP_ownvt     := flow/cell_report.py flow/release.py tests/cases/vt_share
STAMP_ownutil   := flow/check_utilisation.py flow/check_floorplan.py flow/settings.tcl tests/cases/utilisation
STAMP_ownclock  := flow/clock_report.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
STAMP_owninsert := flow/check_insertion.py flow/check_floorplan.py tests/cases/insertion
STAMP_ownhold   := flow/sram_hold_report.py flow/check_insertion.py tests/cases/insertion
STAMP_ownrouted := flow/check_routed.py flow/check_floorplan.py flow/check_utilisation.py flow/settings.tcl \
                   flow/check_scan_shift.py flow/simulation.py tests/cases/floorplan tests/cases/routed
STAMP_ownspare  := flow/check_spare_reach.py flow/check_floorplan.py flow/checks.mk tests/cases/spare_reach

.PHONY: own-checks check-scan-shift check-reset-x check-vt-share check-utilisation check-insertion \
        check-sram-hold check-routed check-spare-reach

own-checks: check-scan-shift check-reset-x check-vt-share check-utilisation check-insertion check-sram-hold \
            check-routed check-spare-reach
check-scan-shift: $(OWN_DIR)/scan_shift.txt
check-reset-x: $(OWN_DIR)/reset_x.txt
check-vt-share: $(OWN_DIR)/vt_share.txt
check-utilisation: $(OWN_DIR)/utilisation.txt
check-insertion: $(OWN_DIR)/insertion.txt
check-sram-hold: $(OWN_DIR)/sram_hold.txt
check-routed: $(OWN_DIR)/routed.txt
check-spare-reach: $(OWN_DIR)/spare_reach.txt

# SCAN SHIFT
# The bad case takes one stage out of chain 5, which must come out one shift early and inverted.
SCAN_SHIFT = $(PYTHON) flow/check_scan_shift.py --chains $(OWN_CHAINS) --platform $(PLATFORM_DIR) \
  --models rtl/models --bench tb/scan_shift_tb.sv --simulator $(SIM_HOOK) --threads $(OWN_THREADS) \
  --timeout $(OWN_TIMEOUT) --spares '$(OWN_SPARES)'

$(OWN_DIR)/scan_shift.txt: $(OWN_NETLIST) $(OWN_CHAINS) $(PLATFORM_DIR).manifest $(STAMPS)/ownsim.sha \
                           $(STAMPS)/ownscan.sha
	mkdir -p $(OWN_WORK)
	$(SCAN_SHIFT) --netlist $(OWN_NETLIST) --work $(OWN_WORK)/scan_shift | tee $(OWN_WORK)/scan_shift.log
	$(PYTHON) tests/cases/scan_shift/bypass_stage.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_WORK)/scan_shift_bad.v 5
	$(SCAN_SHIFT) --netlist $(OWN_WORK)/scan_shift_bad.v --work $(OWN_WORK)/scan_shift_bad \
	  > $(OWN_WORK)/scan_shift_bad.log; status=$$?; tail -1 $(OWN_WORK)/scan_shift_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_WORK)/scan_shift_bad.log | grep -q "^scan_shift: fail, .* on chain 5 "
	$(PYTHON) tests/cases/scan_shift/loose_spare.py $(OWN_NETLIST) $(OWN_WORK)/scan_shift_spare.v spare_00_sdfhx1_0
	$(SCAN_SHIFT) --netlist $(OWN_WORK)/scan_shift_spare.v --work $(OWN_WORK)/scan_shift_spare \
	  > $(OWN_WORK)/scan_shift_spare.log; status=$$?; grep "spare flops have" $(OWN_WORK)/scan_shift_spare.log; \
	  test $$status -eq 1 && grep -q "^FAIL 1 spare flops have a clock, data or scan pin" $(OWN_WORK)/scan_shift_spare.log
	{ grep "^spares:" $(OWN_WORK)/scan_shift.log; tail -1 $(OWN_WORK)/scan_shift.log; \
	  echo "bad case: $$(tail -1 $(OWN_WORK)/scan_shift_bad.log)"; \
	  echo "bad spare: $$(grep 'spare flops have' $(OWN_WORK)/scan_shift_spare.log)"; } > $@

# FOUR-STATE RESET
# The netlist and the RTL both run from X. The bad case keeps the reset from the flop behind rpt_valid.
# A flop that loads known data in every cycle after the reset, as those behind rpt_last and reg_ack do
# here, still passes without its reset, because only unknown values are judged.
RESET_X = $(PYTHON) flow/check_reset_x.py --spec doc/specification.rst --platform $(PLATFORM_DIR) \
  --models rtl/models --bench tb/reset_x_tb.sv --simulator $(SIM_HOOK) --threads $(OWN_THREADS) \
  --timeout $(OWN_TIMEOUT)

$(OWN_DIR)/reset_x.txt: $(OWN_NETLIST) $(OWN_DESIGN) $(PLATFORM_DIR).manifest $(STAMPS)/ownsim.sha \
                        $(STAMPS)/ownreset.sha
	mkdir -p $(OWN_WORK)
	$(RESET_X) --netlist $(OWN_NETLIST) --work $(OWN_WORK)/reset_x | tee $(OWN_WORK)/reset_x.log
	$(RESET_X) --rtl $(OWN_DESIGN) --work $(OWN_WORK)/reset_x_rtl | tee $(OWN_WORK)/reset_x_rtl.log
	$(PYTHON) tests/cases/reset_x/drop_reset.py $(OWN_NETLIST) $(OWN_WORK)/reset_x_bad.v rpt_valid rst_core_n \
	  $(PLATFORM_DIR)/lib/NLDM
	$(RESET_X) --netlist $(OWN_WORK)/reset_x_bad.v --work $(OWN_WORK)/reset_x_bad \
	  > $(OWN_WORK)/reset_x_bad.log; status=$$?; tail -1 $(OWN_WORK)/reset_x_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_WORK)/reset_x_bad.log | grep -q "^reset_x: fail, .* rpt_valid is unknown"
	{ tail -1 $(OWN_WORK)/reset_x.log; tail -1 $(OWN_WORK)/reset_x_rtl.log; \
	  echo "bad case: $$(tail -1 $(OWN_WORK)/reset_x_bad.log)"; } > $@

# SLVT SHARE
# Taps, fillers and decaps are left out of the count. The flops of a layout are scan flops.
VT_SHARE = $(PYTHON) flow/cell_report.py --platform $(PLATFORM_DIR) --flops 'SDFHx[1-4]_'

$(OWN_DIR)/vt_share.txt: $(OWN_DEF) $(PLATFORM_DIR).manifest $(STAMPS)/ownvt.sha
	mkdir -p $(OWN_WORK)
	$(VT_SHARE) --def $(OWN_DEF) --json $(OWN_WORK)/vt_share.json | tee $(OWN_WORK)/vt_share.log
	$(VT_SHARE) --def $(OWN_DEF) --leave-out '$(OWN_SPARES)' --json $(OWN_WORK)/vt_share_no_spares.json \
	  > $(OWN_WORK)/vt_share_no_spares.log
	$(VT_SHARE) --def tests/cases/vt_share/slvt_heavy.def --json $(OWN_WORK)/vt_share_bad.json \
	  > $(OWN_WORK)/vt_share_bad.log; status=$$?; tail -1 $(OWN_WORK)/vt_share_bad.log; \
	  test $$status -eq 1 && grep -q "^cells: SLVT is" $(OWN_WORK)/vt_share_bad.log
	{ tail -1 $(OWN_WORK)/vt_share.log; tail -1 $(OWN_WORK)/vt_share_no_spares.log; \
	  echo "bad case: $$(tail -1 $(OWN_WORK)/vt_share_bad.log)"; } > $@

# UTILISATION
# Only the floorplan is held to the target. The placed and routed figures are measurements.
UTILISATION = $(PYTHON) flow/check_utilisation.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

$(OWN_DIR)/utilisation.txt: $(OWN_FLOORPLAN_DEF) $(OWN_PLACED_DEF) $(OWN_ROUTED_DEF) $(PLATFORM_DIR).manifest \
                            $(STAMPS)/ownutil.sha
	mkdir -p $(OWN_WORK)
	$(UTILISATION) --floorplan $(OWN_FLOORPLAN_DEF) --placed $(OWN_PLACED_DEF) \
	  $(addprefix --routed ,$(OWN_ROUTED_DEF)) --leave-out '$(OWN_SPARES)' | tee $(OWN_WORK)/utilisation.log
	$(UTILISATION) --floorplan tests/cases/utilisation/sparse_floorplan.def > $(OWN_WORK)/utilisation_bad.log; \
	  status=$$?; tail -1 $(OWN_WORK)/utilisation_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_WORK)/utilisation_bad.log | grep -q "^utilisation: fail, floorplan"
	{ tail -1 $(OWN_WORK)/utilisation.log; echo "bad case: $$(tail -1 $(OWN_WORK)/utilisation_bad.log)"; } > $@

# CLOCK REPORTS
# One timing run for each mode, which the insertion and SRAM hold checks read. A bad case is timed with
# the routed design's extraction, which still fits: only the master of one buffer differs.
CLOCK_TIMING = $(PNR_RUN_THREADS) $(OWN_THREADS) flow/clock_report.tcl
WEAK_BUFFER   := HB1xp67_ASAP7_75t_L
clock_report  = CLOCK_DEF=$(1) CLOCK_SPEF=$(OWN_SPEF) SDC_FILE=$(2) CLOCK_TABLE=$(3) $(CLOCK_TIMING) \
  > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }

$(OWN_WORK)/clock_%.txt: $(OWN_ROUTED_DEF) $(OWN_SPEF) constraints/%.sdc $(PLATFORM_DIR).manifest \
                         $(STAMPS)/ownclock.sha
	mkdir -p $(OWN_WORK)
	$(call clock_report,$(OWN_ROUTED_DEF),constraints/$*.sdc,$@)

# INSERTION DELAY
# The bad case gives the clock buffer in front of the latest register the kit's weakest buffer, as a leaf
# that lost its drive.
INSERTION = $(PYTHON) flow/check_insertion.py --settings flow/settings.tcl --spares '$(OWN_SPARES)'

$(OWN_DIR)/insertion.txt: $(OWN_WORK)/clock_func.txt $(OWN_WORK)/clock_shift.txt $(STAMPS)/ownclock.sha \
                          $(STAMPS)/owninsert.sha
	$(INSERTION) --table func=$(OWN_WORK)/clock_func.txt --table shift=$(OWN_WORK)/clock_shift.txt \
	  | tee $(OWN_WORK)/insertion.log
	$(PYTHON) tests/cases/insertion/weaken_clock_buffer.py $(OWN_ROUTED_DEF) $(OWN_WORK)/insertion_bad.def \
	  "$$(awk '$$1 == "clk_core" && $$2 == "slow" && $$3 == "func" {print $$NF}' $(OWN_WORK)/insertion.log)" \
	  $(WEAK_BUFFER)
	$(call clock_report,$(OWN_WORK)/insertion_bad.def,$(FUNC_SDC),$(OWN_WORK)/insertion_bad_func.txt)
	rm -f $(OWN_WORK)/insertion_bad.def
	$(INSERTION) --table func=$(OWN_WORK)/insertion_bad_func.txt > $(OWN_WORK)/insertion_bad.log; status=$$?; \
	  tail -1 $(OWN_WORK)/insertion_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_WORK)/insertion_bad.log | grep -q "^insertion: fail, clk_core largest"
	sed '0,/^latency\tclk_core\tslow\tregister\t[^\t]*\//s//latency\tclk_core\tslow\tregister\tspare_99_sdfhx1_0\//' \
	  $(OWN_WORK)/clock_func.txt > $(OWN_WORK)/insertion_spare_func.txt
	$(INSERTION) --table func=$(OWN_WORK)/insertion_spare_func.txt > $(OWN_WORK)/insertion_spare.log; status=$$?; \
	  grep "spare flop pin" $(OWN_WORK)/insertion_spare.log; test $$status -eq 1 \
	  && grep -q "^FAIL spare flop pin spare_99_sdfhx1_0/CLK has a clock arrival" $(OWN_WORK)/insertion_spare.log
	{ cat $(OWN_WORK)/insertion.log; echo "bad case: $$(tail -1 $(OWN_WORK)/insertion_bad.log)"; \
	  echo "bad spare: $$(grep 'spare flop pin' $(OWN_WORK)/insertion_spare.log)"; } > $@

# SRAM HOLD
# A report for the run record that fails on negative hold slack alone. The bad case gives the buffer that
# feeds the clock gate of the macro clock pin with the least lead at the fast corner the kit's weakest buffer,
# so that the macro takes its clock after the registers that feed it.
SRAM_HOLD = $(PYTHON) flow/sram_hold_report.py

$(OWN_DIR)/sram_hold.txt: $(OWN_WORK)/clock_func.txt $(OWN_WORK)/clock_shift.txt $(STAMPS)/ownclock.sha \
                          $(STAMPS)/ownhold.sha
	$(SRAM_HOLD) --table func=$(OWN_WORK)/clock_func.txt --table shift=$(OWN_WORK)/clock_shift.txt \
	  | tee $(OWN_WORK)/sram_hold.log
	$(PYTHON) tests/cases/insertion/weaken_clock_buffer.py $(OWN_ROUTED_DEF) $(OWN_WORK)/sram_hold_bad.def \
	  "$$(awk '$$1 == "lead" && $$2 == "fast" {print $$NF; exit}' $(OWN_WORK)/sram_hold.log)" $(WEAK_BUFFER)
	$(call clock_report,$(OWN_WORK)/sram_hold_bad.def,$(FUNC_SDC),$(OWN_WORK)/sram_hold_bad_func.txt)
	rm -f $(OWN_WORK)/sram_hold_bad.def
	$(SRAM_HOLD) --table func=$(OWN_WORK)/sram_hold_bad_func.txt > $(OWN_WORK)/sram_hold_bad.log; status=$$?; \
	  tail -1 $(OWN_WORK)/sram_hold_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_WORK)/sram_hold_bad.log | grep -q "^sram_hold: fail, "
	{ cat $(OWN_WORK)/sram_hold.log; echo "bad case: $$(tail -1 $(OWN_WORK)/sram_hold_bad.log)"; } > $@

# ROUTED LAYOUT
# The small bad layout has a signal wire on M8 and must fail on that fault alone. With a netlist that feeds
# the flop of chain 5 from scan_in[4], chain 5 must also come out open. The chain list is read as the scan
# shift check reads it, so a list whose chain 5 is one flop short of its length cannot be judged.
ROUTED     = $(PYTHON) flow/check_routed.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef
ROUTED_BAD = $(ROUTED) --floorplan tests/cases/floorplan/routed_m8.def --routed tests/cases/floorplan/routed_m8.def \
  --chains tests/cases/floorplan/routed_m8_chains.txt

$(OWN_DIR)/routed.txt: $(OWN_FLOORPLAN_DEF) $(OWN_ROUTED_DEF) $(OWN_NETLIST) $(OWN_CHAINS) \
                       $(PLATFORM_DIR).manifest $(STAMPS)/ownrouted.sha
	mkdir -p $(OWN_WORK)
	$(ROUTED) --floorplan $(OWN_FLOORPLAN_DEF) --routed $(OWN_ROUTED_DEF) --netlist $(OWN_NETLIST) \
	  --chains $(OWN_CHAINS) | tee $(OWN_WORK)/routed.log
	$(ROUTED_BAD) --netlist tests/cases/floorplan/routed_m8.v > $(OWN_WORK)/routed_bad.log; status=$$?; \
	  tail -1 $(OWN_WORK)/routed_bad.log; test $$status -eq 1 \
	  && grep -q "^FAIL 1 signal nets are wired on M8" $(OWN_WORK)/routed_bad.log \
	  && tail -1 $(OWN_WORK)/routed_bad.log | grep -q "^check_routed: fail, 1 faults"
	$(ROUTED_BAD) --netlist tests/cases/floorplan/routed_chain_break.v > $(OWN_WORK)/routed_bad_chain.log; \
	  status=$$?; grep "^FAIL chain" $(OWN_WORK)/routed_bad_chain.log; test $$status -eq 1 \
	  && grep -q "^FAIL chain 5: scan_in\[5\] reaches nothing" $(OWN_WORK)/routed_bad_chain.log
	$(ROUTED_BAD) --netlist tests/cases/floorplan/routed_m8.v --chains tests/cases/routed/chains_short.txt \
	  > $(OWN_WORK)/routed_bad_list.log; status=$$?; tail -1 $(OWN_WORK)/routed_bad_list.log; test $$status -eq 2 \
	  && tail -1 $(OWN_WORK)/routed_bad_list.log | grep -q "chain 5 in .* lists 1 flops under a length of 2"
	{ tail -1 $(OWN_WORK)/routed.log; echo "bad case: $$(tail -1 $(OWN_WORK)/routed_bad.log)"; \
	  echo "bad chain: $$(grep '^FAIL chain 5' $(OWN_WORK)/routed_bad_chain.log)"; \
	  echo "bad list: $$(tail -1 $(OWN_WORK)/routed_bad_list.log)"; } > $@

# SPARE REACH
# The bound is checked in the routed layout, where the legaliser has spread each group. The first bad case
# has no XOR2x1 in its middle group, which leaves a register 94 um from the nearest one, so it fails only
# below that. The others have no SDFHx1, or a component line without brackets, and cannot be judged.
SPARE_REACH = $(PYTHON) flow/check_spare_reach.py --lef-dir $(PLATFORM_DIR)/lef --bound-um $(OWN_SPARE_REACH_UM) \
  --spares '$(OWN_SPARES)'

$(OWN_DIR)/spare_reach.txt: $(OWN_ROUTED_DEF) $(PLATFORM_DIR).manifest $(STAMPS)/ownspare.sha
	@test -n "$(OWN_ROUTED_DEF)" || { echo "spare reach: fail, cannot judge, OWN_ROUTED_DEF names no routed DEF"; \
	  exit 2; }
	mkdir -p $(OWN_WORK)
	$(SPARE_REACH) --def $(OWN_ROUTED_DEF) | tee $(OWN_WORK)/spare_reach.log
	$(SPARE_REACH) --def tests/cases/spare_reach/far_xor.def > $(OWN_WORK)/spare_reach_bad.log; status=$$?; \
	  tail -1 $(OWN_WORK)/spare_reach_bad.log; test $$status -eq 1 && tail -1 $(OWN_WORK)/spare_reach_bad.log \
	  | grep -q "^spare reach: fail, 1 of 8 kinds reach beyond .*: XOR2x1 .* at u_core.flag_q_reg$$"
	$(SPARE_REACH) --def tests/cases/spare_reach/no_flop.def > $(OWN_WORK)/spare_reach_kind.log; status=$$?; \
	  tail -1 $(OWN_WORK)/spare_reach_kind.log; test $$status -eq 2 && tail -1 $(OWN_WORK)/spare_reach_kind.log \
	  | grep -q "^spare reach: fail, cannot judge, no spare cell of SDFHx1 "
	$(SPARE_REACH) --def tests/cases/spare_reach/broken_line.def > $(OWN_WORK)/spare_reach_line.log; status=$$?; \
	  tail -1 $(OWN_WORK)/spare_reach_line.log; test $$status -eq 2 && tail -1 $(OWN_WORK)/spare_reach_line.log \
	  | grep -q "^spare reach: fail, cannot judge, line 65 of .* can't be parsed"
	{ cat $(OWN_WORK)/spare_reach.log; echo "bad case: $$(tail -1 $(OWN_WORK)/spare_reach_bad.log)"; \
	  echo "bad kind: $$(tail -1 $(OWN_WORK)/spare_reach_kind.log)"; \
	  echo "bad line: $$(tail -1 $(OWN_WORK)/spare_reach_line.log)"; } > $@
