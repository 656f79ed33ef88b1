# UNIT SIZES
# The RTL synthesized as synth.tcl does, with each unit kept whole, and its cells tabulated by unit. The
# sample FIFO is counted with the lanes, because it holds 64 bits a lane.
UNIT_SIZES_DIR ?= $(abspath $(BUILD)/unit_sizes)
LANE_UNITS     := sample_fifo input_buffer fft power_unit correlator
SHARED_UNITS   := frame_sched ref_table decision report_fifo reg_bridge reg_block reset_sync
UNIT_TABLE      = DESIGN=$(DESIGN) LANES=$(LANES) LANE_UNITS="$(LANE_UNITS)" SHARED_UNITS="$(SHARED_UNITS)" \
  tclsh tools/unit_table.tcl

STAMP_unitsizes := tools/unit_sizes.tcl tools/unit_table.tcl tools/unit_sizes.mk $(FUNC_SDC) tests/cases/unit_sizes

.PHONY: unit-sizes
unit-sizes: $(UNIT_SIZES_DIR)/unit_sizes.rst

# The bad case is a cell report whose top does not place the second FFT, which the table must refuse
# rather than leave out.
$(UNIT_SIZES_DIR)/unit_sizes.rst: $(PLATFORM_DIR).manifest $(STAMPS)/rtl.sha $(STAMPS)/unitsizes.sha
	rm -rf $(UNIT_SIZES_DIR)
	mkdir -p $(UNIT_SIZES_DIR)
	UNIT_SIZES_DIR=$(UNIT_SIZES_DIR) UNITS="$(LANE_UNITS) $(SHARED_UNITS)" RTL_FILES="$(RTL_FILES)" \
	  SDC_FILE=$(FUNC_SDC) $(SYNTH_EXE) tools/unit_sizes.tcl > $(UNIT_SIZES_DIR)/synth.log 2>&1 \
	  || { tail -40 $(UNIT_SIZES_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[02]" $(UNIT_SIZES_DIR)/synth.log
	$(UNIT_TABLE) tests/cases/unit_sizes/unplaced_variant.txt $(UNIT_SIZES_DIR)/bad.rst \
	  > $(UNIT_SIZES_DIR)/bad.log 2>&1; status=$$?; head -1 $(UNIT_SIZES_DIR)/bad.log; \
	  test $$status -eq 1 && grep -q '^unit_table: module fft\$$1 is not placed' $(UNIT_SIZES_DIR)/bad.log
	$(UNIT_TABLE) $(UNIT_SIZES_DIR)/cell_usage.txt $@.tmp
	mv $@.tmp $@

# UNIT SIZES OF THE TWO-CHAIN PART
# The same synthesis and table at one lane, on the derivative's RTL. Its stamp and results have names of their
# own, so neither target reruns the other.
TWO_UNIT_SIZES_DIR := $(TWO_DIR)/unit_sizes
TWO_UNIT_TABLE      = DESIGN=$(TWO_DESIGN) LANES=$(TWO_LANES) LANE_UNITS="$(LANE_UNITS)" \
  SHARED_UNITS="$(SHARED_UNITS)" tclsh tools/unit_table.tcl

STAMP_twounitsizes := tools/unit_sizes.tcl tools/unit_table.tcl tools/unit_sizes.mk $(FUNC_SDC)

.PHONY: two-unit-sizes
two-unit-sizes: $(TWO_UNIT_SIZES_DIR)/unit_sizes.rst

$(TWO_UNIT_SIZES_DIR)/unit_sizes.rst: $(PLATFORM_DIR).manifest $(TWO_JSON) $(STAMPS)/twortl.sha \
                                      $(STAMPS)/twounitsizes.sha
	rm -rf $(TWO_UNIT_SIZES_DIR)
	mkdir -p $(TWO_UNIT_SIZES_DIR)
	DESIGN=$(TWO_DESIGN) LANES=$(TWO_LANES) UNIT_SIZES_DIR=$(TWO_UNIT_SIZES_DIR) \
	  UNITS="$(LANE_UNITS) $(SHARED_UNITS)" RTL_FILES="$(TWO_RTL_LIST)" SDC_FILE=$(FUNC_SDC) \
	  $(SYNTH_EXE) tools/unit_sizes.tcl > $(TWO_UNIT_SIZES_DIR)/synth.log 2>&1 \
	  || { tail -40 $(TWO_UNIT_SIZES_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[02]" $(TWO_UNIT_SIZES_DIR)/synth.log
	$(TWO_UNIT_TABLE) $(TWO_UNIT_SIZES_DIR)/cell_usage.txt $@.tmp
	mv $@.tmp $@
