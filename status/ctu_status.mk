# Release 2.1 of the 1.0 GHz part: the STATUS fix on release 1.1's layout

STATUS_BUILD := build/ctu_status
STATUS_FINAL := $(STATUS_BUILD)/final

.PHONY: status-synth status-layout status-final status-gds status-picture

# Synthesis of the fixed RTL
status-synth: status-sources
	@$(STAGE) $(STATUS_BUILD)/synth/synth \
	    --inputs status/design_fixed.json $(STATUS_RTL) tools/synth.tcl $(SDC_FILES) \
	    --outputs $(STATUS_BUILD)/synth/ctu.v \
	    -- "env SYNTH_TOP=ctu SYNTH_LANES=$(LANES) SYNTH_FILES='$(STATUS_RTL)' SYNTH_OUT=$(STATUS_BUILD)/synth \
	        SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(SYNTH_RUN) > $(STATUS_BUILD)/synth/synth.log 2>&1"

# Scan view against release 1.1's final netlist, whose chains are those of
# release 1.0. Release 1.1's stages are only read, so no target here has an
# eco-* prerequisite, which could build them again.
$(STATUS_BUILD)/synth/ctu_scan.v: status-synth
	@$(STAGE) $(STATUS_BUILD)/synth/scan_view \
	    --inputs $(STATUS_BUILD)/synth/ctu.v $(ECO_FINAL)/ctu.v scripts/eco_scan_view.py scripts/netlist.py \
	        scripts/prove_points.py \
	    --outputs $(STATUS_BUILD)/synth/ctu_scan.v \
	    -- "python3 scripts/eco_scan_view.py --layout $(ECO_FINAL)/ctu.v --netlist $(STATUS_BUILD)/synth/ctu.v \
	        --platform $(PLATFORM_DIR) --out $(STATUS_BUILD)/synth/ctu_scan.v > $(STATUS_BUILD)/synth/scan_view.log 2>&1"

# The ECO on release 1.1's routed database
status-layout: $(STATUS_BUILD)/synth/ctu_scan.v
	@$(STAGE) $(STATUS_BUILD)/eco/eco \
	    --inputs $(ECO_FINAL)/ctu.odb $(STATUS_BUILD)/synth/ctu_scan.v $(CORNER_SETUP) $(SDC_FILES) \
	        flow/functional_eco.tcl $(PNR_HOOKS) $(ECO_HOOKS) \
	    --outputs $(STATUS_BUILD)/eco/ctu.odb $(STATUS_BUILD)/eco/ctu.def $(STATUS_BUILD)/eco/changes.tsv \
	    -- "env INPUT_DB=$(ECO_FINAL)/ctu.odb NETLIST=$(STATUS_BUILD)/synth/ctu_scan.v STAGE_DIR=$(STATUS_BUILD)/eco \
	        DONT_USE_CELLS='$(DONT_USE_CELLS)' MODE_SDCS='$(MODE_SDCS)' FILL_CELLS='$(FILL_CELLS)' \
	        SLEW_MARGIN=$(SLEW_MARGIN) $(PNR) flow/functional_eco.tcl > $(STATUS_BUILD)/eco/eco.log 2>&1"

status-final: status-layout
	@$(STAGE) $(STATUS_FINAL)/final \
	    --inputs $(STATUS_BUILD)/eco/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/final.tcl $(PNR_HOOKS) \
	    --outputs $(STATUS_FINAL)/ctu.odb $(STATUS_FINAL)/ctu.def $(STATUS_FINAL)/ctu.v $(STATUS_FINAL)/timing.rpt \
	    -- "env INPUT_DB=$(STATUS_BUILD)/eco/ctu.odb STAGE_DIR=$(STATUS_FINAL) MODE_SDCS='$(MODE_SDCS)' \
	        TIMING_REPORT=$(STATUS_FINAL)/timing.rpt \
	        $(PNR) flow/final.tcl > $(STATUS_FINAL)/final.log 2>&1"

status-gds: status-final
	@$(STAGE) $(STATUS_FINAL)/gds \
	    --inputs $(STATUS_FINAL)/ctu.def flow/gds.py flow/check_reservation.py \
	    --outputs $(STATUS_FINAL)/ctu.gds $(STATUS_FINAL)/reservation.rpt \
	    -- "python3 flow/gds.py $(STATUS_FINAL)/ctu.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	            --lef $(PLATFORM_LEFS) --gds $(PLATFORM_GDS) --out $(STATUS_FINAL)/ctu.gds > $(STATUS_FINAL)/gds.log 2>&1 \
	        && python3 flow/check_reservation.py $(STATUS_FINAL)/ctu.gds --report $(STATUS_FINAL)/reservation.rpt \
	            >> $(STATUS_FINAL)/gds.log 2>&1"

# Routed picture, also copied for the release notes
status-picture: status-final
	@$(STAGE) $(STATUS_FINAL)/picture \
	    --inputs $(STATUS_FINAL)/ctu.def flow/picture.tcl flow/picture_palette.py \
	    --outputs $(STATUS_FINAL)/ctu_final.png \
	    -- "env DEF=$(STATUS_FINAL)/ctu.def IMAGE=$(STATUS_FINAL)/ctu_final_rgb.png \
	        $(VIEWER) flow/picture.tcl > $(STATUS_FINAL)/picture.log 2>&1 \
	        && python3 flow/picture_palette.py $(STATUS_FINAL)/ctu_final_rgb.png --def $(STATUS_FINAL)/ctu.def \
	            --colours 16 --limit 1000000 --out $(STATUS_FINAL)/ctu_final.png >> $(STATUS_FINAL)/picture.log 2>&1 \
	        && rm $(STATUS_FINAL)/ctu_final_rgb.png"
	@cp $(STATUS_FINAL)/ctu_final.png doc/ctu_status_final.png

# Hand-off views of the layout and their check. The stamps of releases 1.0
# and 1.1 name the layouts that this one was made from.

STATUS_HANDOFF_VARS := HANDOFF_LAYOUT= HANDOFF_FINAL=$(STATUS_FINAL) HANDOFF=$(STATUS_BUILD)/handoff \
    HANDOFF_WORK=$(STATUS_BUILD)/handoff-work HANDOFF_BUILD=$(STATUS_BUILD) \
    HANDOFF_LAYOUT_STAMPS='$(BUILD)/*/*.stamp.json $(ECO_BUILD)/*/*.stamp.json' \
    HANDOFF_CHAINS=$(BUILD)/stitch/chains.tsv

.PHONY: status-handoff status-check-views status-signoff

status-handoff:
	@$(MAKE) --no-print-directory handoff $(STATUS_HANDOFF_VARS)

status-check-views:
	@$(MAKE) --no-print-directory check-views $(STATUS_HANDOFF_VARS)

# Sign-off of the layout, then the project's own checks on it. The scan
# chains are those of release 1.0, which both ECOs keep.

STATUS_SIGNOFF_OUT := build/signoff/ctu_status
STATUS_CHECK_VARS := CHECK_DEF=$(STATUS_FINAL)/ctu.def CHECK_NETLIST=$(STATUS_FINAL)/ctu.v \
    CHECK_DESIGN=status/design_fixed.json SIGNOFF_OUT=$(STATUS_SIGNOFF_OUT) CHECKS_BUILD=build/checks-status \
    POINTS_NETLIST=$(STATUS_FINAL)/ctu.v POINTS_DESIGN=$(STATUS_SRC)/design.json POINTS_BUILD=build/equiv-points-status
STATUS_CHECKS := status-bench-frozen check-scan check-xprop check-macro-paths check-vt check-m7 equivalence-points \
    status-handoff status-check-views

status-signoff: status-gds status-picture
	@mkdir -p $(dir $(STATUS_SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu_status.toml, log in $(STATUS_SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu_status.toml --out $(STATUS_SIGNOFF_OUT) > $(STATUS_SIGNOFF_OUT).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(STATUS_SIGNOFF_OUT).log; \
	for check in $(STATUS_CHECKS); do \
	    echo "sign-off of release 2.1: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(STATUS_CHECK_VARS) || { echo "sign-off: $$check failed on release 2.1"; status=1; }; \
	done; \
	exit $$status
