# Release 1.1: the reset ECO on the routed layout of release 1.0
#
# The frozen rtl/ and tb/ stay as they are. The change and the bench steps
# that show the fault are patches in eco/, which make applies to a copy in
# the build folder.

ECO_BUILD := build/ctu_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_COPIED := $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: eco-sources

# Copy of the sources with the patches applied
eco-sources:
	@$(STAGE) $(ECO_SRC)/sources \
	    --inputs $(ECO_COPIED) $(ECO_PATCHES) \
	    --outputs $(ECO_SRC)/rtl/ctu_reset_sync.sv $(ECO_SRC)/tb/ctu_tb.sv \
	    -- "rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model && mkdir -p $(ECO_SRC) \
	        && cp -r rtl tb model $(ECO_SRC)/ \
	        && for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < \$$p || exit 1; done \
	        > $(ECO_SRC)/sources.log 2>&1"

ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design_patched.json"))["files"]))')

.PHONY: eco-synth eco-layout eco-final eco-gds eco-picture

# Synthesis of the patched RTL, as of the released RTL
eco-synth: eco-sources
	@$(STAGE) $(ECO_BUILD)/synth/synth \
	    --inputs eco/design_patched.json $(ECO_RTL) tools/synth.tcl $(SDC_FILES) \
	    --outputs $(ECO_BUILD)/synth/ctu.v \
	    -- "env SYNTH_TOP=ctu SYNTH_LANES=$(LANES) SYNTH_FILES='$(ECO_RTL)' SYNTH_OUT=$(ECO_BUILD)/synth \
	        SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(SYNTH_RUN) > $(ECO_BUILD)/synth/synth.log 2>&1"

# The new netlist with the layout's scan flops and chains, which the layout
# takes on
$(ECO_BUILD)/synth/ctu_scan.v: eco-synth final
	@$(STAGE) $(ECO_BUILD)/synth/scan_view \
	    --inputs $(ECO_BUILD)/synth/ctu.v $(FINAL)/ctu.v scripts/eco_scan_view.py scripts/netlist.py \
	        scripts/prove_points.py \
	    --outputs $(ECO_BUILD)/synth/ctu_scan.v \
	    -- "python3 scripts/eco_scan_view.py --layout $(FINAL)/ctu.v --netlist $(ECO_BUILD)/synth/ctu.v \
	        --platform $(PLATFORM_DIR) --out $(ECO_BUILD)/synth/ctu_scan.v > $(ECO_BUILD)/synth/scan_view.log 2>&1"

# The ECO on the released routed database: new cells beside the ones they
# drive, fillers out of their way, the changed nets routed, gaps filled
eco-layout: $(ECO_BUILD)/synth/ctu_scan.v
	@$(STAGE) $(ECO_BUILD)/eco/eco \
	    --inputs $(FINAL)/ctu.odb $(ECO_BUILD)/synth/ctu_scan.v $(CORNER_SETUP) $(SDC_FILES) \
	        flow/functional_eco.tcl $(PNR_HOOKS) $(ECO_HOOKS) \
	    --outputs $(ECO_BUILD)/eco/ctu.odb $(ECO_BUILD)/eco/ctu.def $(ECO_BUILD)/eco/changes.tsv \
	    -- "env INPUT_DB=$(FINAL)/ctu.odb NETLIST=$(ECO_BUILD)/synth/ctu_scan.v STAGE_DIR=$(ECO_BUILD)/eco \
	        DONT_USE_CELLS='$(DONT_USE_CELLS)' MODE_SDCS='$(MODE_SDCS)' FILL_CELLS='$(FILL_CELLS)' \
	        $(PNR) flow/functional_eco.tcl > $(ECO_BUILD)/eco/eco.log 2>&1"

ECO_FINAL := $(ECO_BUILD)/final

eco-final: eco-layout
	@$(STAGE) $(ECO_FINAL)/final \
	    --inputs $(ECO_BUILD)/eco/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/final.tcl $(PNR_HOOKS) \
	    --outputs $(ECO_FINAL)/ctu.odb $(ECO_FINAL)/ctu.def $(ECO_FINAL)/ctu.v $(ECO_FINAL)/timing.rpt \
	    -- "env INPUT_DB=$(ECO_BUILD)/eco/ctu.odb STAGE_DIR=$(ECO_FINAL) MODE_SDCS='$(MODE_SDCS)' \
	        TIMING_REPORT=$(ECO_FINAL)/timing.rpt \
	        $(PNR) flow/final.tcl > $(ECO_FINAL)/final.log 2>&1"

eco-gds: eco-final
	@$(STAGE) $(ECO_FINAL)/gds \
	    --inputs $(ECO_FINAL)/ctu.def flow/gds.py flow/check_reservation.py \
	    --outputs $(ECO_FINAL)/ctu.gds $(ECO_FINAL)/reservation.rpt \
	    -- "python3 flow/gds.py $(ECO_FINAL)/ctu.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	            --lef $(PLATFORM_LEFS) --gds $(PLATFORM_GDS) --out $(ECO_FINAL)/ctu.gds > $(ECO_FINAL)/gds.log 2>&1 \
	        && python3 flow/check_reservation.py $(ECO_FINAL)/ctu.gds --report $(ECO_FINAL)/reservation.rpt \
	            >> $(ECO_FINAL)/gds.log 2>&1"
