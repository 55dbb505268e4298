# Release 2.1 of the 1.1 GHz grade: the STATUS fix in the metal layers
#
# The fix is mapped onto the spare gates of release 2.0's routed layout. No
# cell is added, removed, moved or resized: spare inputs move from their
# group's tie to the logic, spare outputs take over the pins that the fix
# changes, and only the nets whose pins changed are routed again.

GRADE_STATUS_BUILD := build/ctu_1g1_status
GRADE_STATUS_SYNTH := $(GRADE_STATUS_BUILD)/synth

.PHONY: grade-status-synth

# Synthesis of the fixed RTL at the grade's period: sign-off's reference
# netlist for the ECO'd layout
grade-status-synth: PERIOD_PS = 909
grade-status-synth: status-sources
	@$(STAGE) $(GRADE_STATUS_SYNTH)/synth \
	    --inputs status/design_1g1.json $(STATUS_RTL) tools/synth.tcl $(SDC_FILES) \
	    --outputs $(GRADE_STATUS_SYNTH)/ctu.v \
	    -- "env SYNTH_TOP=ctu SYNTH_LANES=$(LANES) SYNTH_FILES='$(STATUS_RTL)' \
	        SYNTH_OUT=$(GRADE_STATUS_SYNTH) SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(SYNTH_RUN) \
	        > $(GRADE_STATUS_SYNTH)/synth.log 2>&1"

GRADE_STATUS_ECO := $(GRADE_STATUS_BUILD)/eco
GRADE_BASE := $(GRADE_BUILD)/final

.PHONY: grade-status-layout

# Rounds of mapping the fix onto release 2.0's spares, joining them on its
# routed database and routing the changed nets, until no other net's wires
# move
GRADE_STATUS_PLAN := python3 scripts/spare_eco.py --netlist $(GRADE_BASE)/ctu.v --def $(GRADE_BASE)/ctu.def \
    --spares $(GRADE_BUILD)/place/spares.tsv --platform $(PLATFORM_DIR) --avoid $(GRADE_STATUS_ECO)/avoid.txt \
    --plan $(GRADE_STATUS_ECO)/plan.tsv --report $(GRADE_STATUS_ECO)/spares_used.tsv
GRADE_STATUS_ROUTE := env INPUT_DB=$(GRADE_BASE)/ctu.odb ECO_PLAN=$(GRADE_STATUS_ECO)/plan.tsv \
    STAGE_DIR=$(GRADE_STATUS_ECO) MODE_SDCS='$(MODE_SDCS)' $(PNR) flow/spare_eco.tcl
GRADE_STATUS_COMPARE := python3 scripts/compare_wires.py $(GRADE_BASE)/ctu.def $(GRADE_STATUS_ECO)/ctu.def \
    --allowed $(GRADE_STATUS_ECO)/nets.txt --report $(GRADE_STATUS_ECO)/wires.tsv --moved $(GRADE_STATUS_ECO)/moved.tsv

grade-status-layout: PERIOD_PS = 909
grade-status-layout: grade-status-synth
	@$(STAGE) $(GRADE_STATUS_ECO)/eco \
	    --inputs $(GRADE_BASE)/ctu.odb $(GRADE_BASE)/ctu.def $(GRADE_BASE)/ctu.v $(GRADE_BUILD)/place/spares.tsv \
	        scripts/spare_eco.py scripts/spare_eco_rounds.py scripts/compare_wires.py scripts/netlist.py \
	        scripts/prove_points.py $(CORNER_SETUP) $(SDC_FILES) flow/spare_eco.tcl $(PNR_HOOKS) $(ECO_HOOKS) \
	    --outputs $(GRADE_STATUS_ECO)/ctu.odb $(GRADE_STATUS_ECO)/ctu.def $(GRADE_STATUS_ECO)/plan.tsv \
	        $(GRADE_STATUS_ECO)/spares_used.tsv $(GRADE_STATUS_ECO)/nets.txt $(GRADE_STATUS_ECO)/wires.tsv \
	    -- "python3 scripts/spare_eco_rounds.py --folder $(GRADE_STATUS_ECO) \
	        --plan \"$(GRADE_STATUS_PLAN) > $(GRADE_STATUS_ECO)/plan.log 2>&1\" \
	        --route \"$(GRADE_STATUS_ROUTE) > $(GRADE_STATUS_ECO)/eco.log 2>&1\" \
	        --compare \"$(GRADE_STATUS_COMPARE) > $(GRADE_STATUS_ECO)/wires.log 2>&1\" \
	        > $(GRADE_STATUS_ECO)/rounds.log 2>&1"

GRADE_STATUS_FINAL := $(GRADE_STATUS_BUILD)/final

.PHONY: grade-status-final grade-status-gds grade-status-picture

grade-status-final: PERIOD_PS = 909
grade-status-final: grade-status-layout
	@$(STAGE) $(GRADE_STATUS_FINAL)/final \
	    --inputs $(GRADE_STATUS_ECO)/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/final.tcl $(PNR_HOOKS) \
	    --outputs $(GRADE_STATUS_FINAL)/ctu.odb $(GRADE_STATUS_FINAL)/ctu.def $(GRADE_STATUS_FINAL)/ctu.v \
	        $(GRADE_STATUS_FINAL)/timing.rpt \
	    -- "env INPUT_DB=$(GRADE_STATUS_ECO)/ctu.odb STAGE_DIR=$(GRADE_STATUS_FINAL) MODE_SDCS='$(MODE_SDCS)' \
	        TIMING_REPORT=$(GRADE_STATUS_FINAL)/timing.rpt \
	        $(PNR) flow/final.tcl > $(GRADE_STATUS_FINAL)/final.log 2>&1"

grade-status-gds: PERIOD_PS = 909
grade-status-gds: grade-status-final
	@$(STAGE) $(GRADE_STATUS_FINAL)/gds \
	    --inputs $(GRADE_STATUS_FINAL)/ctu.def flow/gds.py flow/check_reservation.py \
	    --outputs $(GRADE_STATUS_FINAL)/ctu.gds $(GRADE_STATUS_FINAL)/reservation.rpt \
	    -- "python3 flow/gds.py $(GRADE_STATUS_FINAL)/ctu.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	            --lef $(PLATFORM_LEFS) --gds $(PLATFORM_GDS) --out $(GRADE_STATUS_FINAL)/ctu.gds \
	            > $(GRADE_STATUS_FINAL)/gds.log 2>&1 \
	        && python3 flow/check_reservation.py $(GRADE_STATUS_FINAL)/ctu.gds \
	            --report $(GRADE_STATUS_FINAL)/reservation.rpt >> $(GRADE_STATUS_FINAL)/gds.log 2>&1"

# Picture of the ECO'd layout, for the release notes
grade-status-picture: PERIOD_PS = 909
grade-status-picture: grade-status-final
	@$(STAGE) $(GRADE_STATUS_FINAL)/picture \
	    --inputs $(GRADE_STATUS_FINAL)/ctu.def flow/picture.tcl flow/picture_palette.py \
	    --outputs $(GRADE_STATUS_FINAL)/ctu_final.png \
	    -- "env DEF=$(GRADE_STATUS_FINAL)/ctu.def IMAGE=$(GRADE_STATUS_FINAL)/ctu_final_rgb.png \
	        $(VIEWER) flow/picture.tcl > $(GRADE_STATUS_FINAL)/picture.log 2>&1 \
	        && python3 flow/picture_palette.py $(GRADE_STATUS_FINAL)/ctu_final_rgb.png \
	            --def $(GRADE_STATUS_FINAL)/ctu.def --colours 16 --limit 1000000 \
	            --out $(GRADE_STATUS_FINAL)/ctu_final.png >> $(GRADE_STATUS_FINAL)/picture.log 2>&1 \
	        && rm $(GRADE_STATUS_FINAL)/ctu_final_rgb.png"
	@cp $(GRADE_STATUS_FINAL)/ctu_final.png doc/ctu_1g1_status_final.png

# Hand-off views of the ECO'd grade, whose spare table marks the spares used,
# and their check. As for the grade, the views are made from the final layout
# as grade-status-gds left it.
GRADE_STATUS_HANDOFF_VARS := $(GRADE_VARS) HANDOFF_LAYOUT= HANDOFF_FINAL=$(GRADE_STATUS_FINAL) \
    HANDOFF=$(GRADE_STATUS_BUILD)/handoff HANDOFF_WORK=$(GRADE_STATUS_BUILD)/handoff-work \
    HANDOFF_BUILD=$(GRADE_STATUS_BUILD) HANDOFF_LAYOUT_STAMPS='$(GRADE_STATUS_BUILD)/*/*.stamp.json' \
    HANDOFF_CHAINS=$(GRADE_BUILD)/stitch/chains.tsv HANDOFF_SPARES=$(GRADE_BUILD)/place/spares.tsv \
    HANDOFF_SPARES_USED=$(GRADE_STATUS_ECO)/spares_used.tsv

.PHONY: grade-status-handoff grade-status-check-views grade-status-check-views-fail grade-status-signoff

grade-status-handoff:
	@$(MAKE) --no-print-directory handoff $(GRADE_STATUS_HANDOFF_VARS)

grade-status-check-views:
	@$(MAKE) --no-print-directory check-views $(GRADE_STATUS_HANDOFF_VARS)

grade-status-check-views-fail:
	@$(MAKE) --no-print-directory check-views-fail $(GRADE_STATUS_HANDOFF_VARS)

# Sign-off of the ECO'd grade, then the project's own checks on it. Its scan
# chains, floorplan and spare places are release 2.0's, which the ECO keeps.
GRADE_STATUS_SIGNOFF_OUT := build/signoff/ctu_1g1_status
GRADE_STATUS_CHECK_VARS := $(GRADE_VARS) CHECK_DEF=$(GRADE_STATUS_FINAL)/ctu.def \
    CHECK_NETLIST=$(GRADE_STATUS_FINAL)/ctu.v CHECK_CHAINS=$(GRADE_BUILD)/stitch/chains.tsv \
    CHECK_DESIGN=status/design_1g1.json SIGNOFF_OUT=$(GRADE_STATUS_SIGNOFF_OUT) CHECKS_BUILD=build/checks-1g1-status \
    SPARES_BUILD=$(GRADE_BUILD) SPARES_DEF=$(GRADE_STATUS_FINAL)/ctu.def SPARES_USED=$(GRADE_STATUS_ECO)/spares_used.tsv \
    WIRES_START=$(GRADE_BASE)/ctu.def WIRES_ALLOWED=$(GRADE_STATUS_ECO)/nets.txt \
    POINTS_NETLIST=$(GRADE_STATUS_FINAL)/ctu.v POINTS_DESIGN=$(STATUS_SRC)/design.json \
    POINTS_BUILD=build/equiv-points-1g1-status
GRADE_STATUS_CHECKS := check-scan check-xprop check-macro-paths check-vt check-m7 check-floorplan check-spares \
    check-wires equivalence-points grade-status-check-views grade-status-check-views-fail

grade-status-signoff: grade-status-gds grade-status-picture
	@mkdir -p $(dir $(GRADE_STATUS_SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu_1g1_status.toml, log in $(GRADE_STATUS_SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu_1g1_status.toml --out $(GRADE_STATUS_SIGNOFF_OUT) > $(GRADE_STATUS_SIGNOFF_OUT).log 2>&1 \
	    || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(GRADE_STATUS_SIGNOFF_OUT).log; \
	for check in $(GRADE_STATUS_CHECKS); do \
	    echo "sign-off of the grade's ECO: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(GRADE_STATUS_CHECK_VARS) \
	        || { echo "sign-off: $$check failed on the grade's ECO"; status=1; }; \
	done; \
	exit $$status

# One own check on the ECO'd grade, as sign-off runs it: make grade-status-check-CHECK
grade-status-check-%:
	@$(MAKE) --no-print-directory $* $(GRADE_STATUS_CHECK_VARS)
