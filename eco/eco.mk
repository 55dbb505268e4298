# Release 1.1: the reset ECO on the routed layout of release 1.0
#
# The frozen rtl/ and tb/ stay as they are. The change and the bench steps
# that show the fault are patches in eco/, which make applies to a copy in
# the build folder.

ECO_BUILD := build/ctu_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := design.json $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: eco-sources

# Copy of the sources with the patches applied, and the vectors of the reset
# run, whose steps the patched generator extends; the other runs read the
# committed vectors
eco-sources:
	@$(STAGE) $(ECO_SRC)/sources \
	    --inputs $(ECO_COPIED) $(ECO_PATCHES) \
	    --outputs $(ECO_SRC)/rtl/ctu_reset_sync.sv $(ECO_SRC)/tb/ctu_tb.sv $(ECO_SRC)/tests/cases/reset.steps \
	    -- "rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json && mkdir -p $(ECO_SRC) \
	        && cp -r design.json rtl tb model $(ECO_SRC)/ \
	        && for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < \$$p || exit 1; done \
	        && python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases reset \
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
	        SLEW_MARGIN=$(SLEW_MARGIN) $(PNR) flow/functional_eco.tcl > $(ECO_BUILD)/eco/eco.log 2>&1"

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

# The 1.1 bench on the 1.0 RTL, which it must fail: its short resets let a
# response that waited before the reset leave the output port

ECO_FROZEN_OUT := build/signoff/ctu_eco-frozen
ECO_FROZEN_RTL := frozen

.PHONY: eco-bench-frozen eco-signoff

eco-bench-frozen: eco-sources
	@mkdir -p $(dir $(ECO_FROZEN_OUT))
	@signoff run signoff/ctu_eco.toml --only design,bench -D rtl=$(ECO_FROZEN_RTL) --out $(ECO_FROZEN_OUT) \
	    > $(ECO_FROZEN_OUT).log 2>&1; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(ECO_FROZEN_OUT).log; \
	grep -rh --include="*.log" "^BENCH FAIL" $(ECO_FROZEN_OUT)/bench | sort -u | head -n 20; \
	grep -q "^PASS  design" $(ECO_FROZEN_OUT).log && grep -q "^FAIL  bench" $(ECO_FROZEN_OUT).log \
	    || { echo "FAIL eco-bench-frozen: the 1.1 bench did not fail on the 1.0 RTL"; exit 1; }; \
	echo "PASS eco-bench-frozen: the 1.1 bench fails on the 1.0 RTL, as it must"

# Sign-off of the ECO'd layout, then the project's own checks on it. The scan
# chains are those of release 1.0, which the ECO keeps.

ECO_SIGNOFF_OUT := build/signoff/ctu_eco
ECO_CHECK_VARS := CHECK_DEF=$(ECO_FINAL)/ctu.def CHECK_NETLIST=$(ECO_FINAL)/ctu.v \
    CHECK_DESIGN=eco/design_patched.json SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS_BUILD=build/checks-eco \
    POINTS_NETLIST=$(ECO_FINAL)/ctu.v POINTS_DESIGN=$(ECO_SRC)/design.json POINTS_BUILD=build/equiv-points-eco
ECO_CHECKS := eco-bench-frozen check-scan check-xprop check-macro-paths check-vt check-m7 equivalence-points

eco-signoff: eco-gds eco-picture
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu_eco.toml, log in $(ECO_SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu_eco.toml --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(ECO_SIGNOFF_OUT).log; \
	for check in $(ECO_CHECKS); do \
	    echo "sign-off of the ECO: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "sign-off: $$check failed on the ECO"; status=1; }; \
	done; \
	exit $$status

# Picture of the ECO'd layout, for the release notes
eco-picture: eco-final
	@$(STAGE) $(ECO_FINAL)/picture \
	    --inputs $(ECO_FINAL)/ctu.def flow/picture.tcl flow/picture_palette.py \
	    --outputs $(ECO_FINAL)/ctu_final.png \
	    -- "env DEF=$(ECO_FINAL)/ctu.def IMAGE=$(ECO_FINAL)/ctu_final_rgb.png \
	        $(VIEWER) flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 \
	        && python3 flow/picture_palette.py $(ECO_FINAL)/ctu_final_rgb.png --def $(ECO_FINAL)/ctu.def \
	            --colours 16 --limit 1000000 --out $(ECO_FINAL)/ctu_final.png >> $(ECO_FINAL)/picture.log 2>&1 \
	        && rm $(ECO_FINAL)/ctu_final_rgb.png"
