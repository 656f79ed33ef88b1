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

# Written by the stages beside their databases.
$(FLOW_OUT)/1_1_floorplan.def: $(FLOW_OUT)/1_floorplan.odb
$(FLOW_OUT)/scan_chains.txt: $(FLOW_OUT)/3_place.odb

STAMP_ownsim    := flow/simulation.py $(SIM_HOOK) rtl/models
STAMP_ownscan   := flow/check_scan_shift.py tb/scan_shift_tb.sv tests/cases/scan_shift
STAMP_ownreset  := flow/check_reset_x.py tb/reset_x_tb.sv tests/cases/reset_x doc/specification.rst \
                   design.json $(RTL_FILES)
STAMP_ownvt     := flow/cell_report.py flow/release.py tests/cases/vt_share
STAMP_ownutil   := flow/check_utilisation.py flow/check_floorplan.py flow/settings.tcl tests/cases/utilisation

.PHONY: own-checks check-scan-shift check-reset-x check-vt-share check-utilisation

own-checks: check-scan-shift check-reset-x check-vt-share check-utilisation
check-scan-shift: $(OWN_DIR)/scan_shift.txt
check-reset-x: $(OWN_DIR)/reset_x.txt
check-vt-share: $(OWN_DIR)/vt_share.txt
check-utilisation: $(OWN_DIR)/utilisation.txt

# SCAN SHIFT
# The bad case takes one stage out of chain 5, which must come out one shift early and inverted.
SCAN_SHIFT = $(PYTHON) flow/check_scan_shift.py --chains $(OWN_CHAINS) --platform $(PLATFORM_DIR) \
  --models rtl/models --bench tb/scan_shift_tb.sv --simulator $(SIM_HOOK) --threads $(OWN_THREADS) \
  --timeout $(OWN_TIMEOUT)

$(OWN_DIR)/scan_shift.txt: $(OWN_NETLIST) $(OWN_CHAINS) $(PLATFORM_DIR).manifest $(STAMPS)/ownsim.sha \
                           $(STAMPS)/ownscan.sha
	mkdir -p $(OWN_WORK)
	$(SCAN_SHIFT) --netlist $(OWN_NETLIST) --work $(OWN_WORK)/scan_shift | tee $(OWN_WORK)/scan_shift.log
	$(PYTHON) tests/cases/scan_shift/bypass_stage.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_WORK)/scan_shift_bad.v 5
	$(SCAN_SHIFT) --netlist $(OWN_WORK)/scan_shift_bad.v --work $(OWN_WORK)/scan_shift_bad \
	  > $(OWN_WORK)/scan_shift_bad.log; status=$$?; tail -1 $(OWN_WORK)/scan_shift_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_WORK)/scan_shift_bad.log | grep -q "^scan_shift: fail, .* on chain 5 "
	{ tail -1 $(OWN_WORK)/scan_shift.log; echo "bad case: $$(tail -1 $(OWN_WORK)/scan_shift_bad.log)"; } > $@

# FOUR-STATE RESET
# The netlist and the RTL both run from X. The bad case keeps the reset from the flop behind rpt_valid.
# A flop that loads known data in every cycle after the reset, as those behind rpt_last and reg_ack do
# here, still passes without its reset, because only unknown values are judged.
RESET_X = $(PYTHON) flow/check_reset_x.py --spec doc/specification.rst --platform $(PLATFORM_DIR) \
  --models rtl/models --bench tb/reset_x_tb.sv --simulator $(SIM_HOOK) --threads $(OWN_THREADS) \
  --timeout $(OWN_TIMEOUT)

$(OWN_DIR)/reset_x.txt: $(OWN_NETLIST) $(PLATFORM_DIR).manifest $(STAMPS)/ownsim.sha $(STAMPS)/ownreset.sha
	mkdir -p $(OWN_WORK)
	$(RESET_X) --netlist $(OWN_NETLIST) --work $(OWN_WORK)/reset_x | tee $(OWN_WORK)/reset_x.log
	$(RESET_X) --rtl design.json --work $(OWN_WORK)/reset_x_rtl | tee $(OWN_WORK)/reset_x_rtl.log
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
	$(VT_SHARE) --def tests/cases/vt_share/slvt_heavy.def --json $(OWN_WORK)/vt_share_bad.json \
	  > $(OWN_WORK)/vt_share_bad.log; status=$$?; tail -1 $(OWN_WORK)/vt_share_bad.log; \
	  test $$status -eq 1 && grep -q "^cells: SLVT is" $(OWN_WORK)/vt_share_bad.log
	{ tail -1 $(OWN_WORK)/vt_share.log; echo "bad case: $$(tail -1 $(OWN_WORK)/vt_share_bad.log)"; } > $@

# UTILISATION
# Only the floorplan is held to the target. The placed and routed figures are measurements.
UTILISATION = $(PYTHON) flow/check_utilisation.py --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

$(OWN_DIR)/utilisation.txt: $(OWN_FLOORPLAN_DEF) $(OWN_PLACED_DEF) $(OWN_ROUTED_DEF) $(PLATFORM_DIR).manifest \
                            $(STAMPS)/ownutil.sha
	mkdir -p $(OWN_WORK)
	$(UTILISATION) --floorplan $(OWN_FLOORPLAN_DEF) --placed $(OWN_PLACED_DEF) \
	  $(addprefix --routed ,$(OWN_ROUTED_DEF)) | tee $(OWN_WORK)/utilisation.log
	$(UTILISATION) --floorplan tests/cases/utilisation/sparse_floorplan.def > $(OWN_WORK)/utilisation_bad.log; \
	  status=$$?; tail -1 $(OWN_WORK)/utilisation_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_WORK)/utilisation_bad.log | grep -q "^utilisation: fail, floorplan"
	{ tail -1 $(OWN_WORK)/utilisation.log; echo "bad case: $$(tail -1 $(OWN_WORK)/utilisation_bad.log)"; } > $@
