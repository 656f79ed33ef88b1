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
