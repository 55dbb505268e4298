# The 1.1 GHz speed grade
#
# The grade is release 1.1's RTL and bench, laid out again at 909 ps on
# release 1.0's outline, pins and macro places, with spare cells. Its sources
# are a copy with the 1.1 patches and the grade's own bench steps applied, and
# its flow is the same stages as release 1.0's, run with the variables below
# into a build folder of its own.

GRADE_BUILD := build/ctu_1g1
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/rtl.patch eco/tb.patch grade/tb.patch
GRADE_COPIED := design.json $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

# Release 1.0's core, which gives its die, macro places and pins
GRADE_CORE := 306.774 230.04

GRADE_VARS := BUILD=$(GRADE_BUILD) DESIGN_JSON=grade/design_1g1.json PERIOD_PS=909 \
    CORE_SIZE="$(GRADE_CORE)" MACRO_CLOCK_LEAD=50 SPARE_GROUPS="11x4 6"

.PHONY: grade-sources grade-place grade-gds grade-picture grade-signoff grade-paths grade-early eco-bench-pulses \
        grade-handoff grade-check-views grade-check-views-fail

# Copy of the sources with the patches applied, and the vectors of the reset
# run, which the patched generator extends
grade-sources:
	@$(STAGE) $(GRADE_SRC)/sources \
	    --inputs $(GRADE_COPIED) $(GRADE_PATCHES) \
	    --outputs $(GRADE_SRC)/rtl/ctu_reset_sync.sv $(GRADE_SRC)/tb/ctu_tb.sv $(GRADE_SRC)/tests/cases/reset.steps \
	    -- "rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(GRADE_SRC)/tests $(GRADE_SRC)/design.json \
	        && mkdir -p $(GRADE_SRC) && cp -r design.json rtl tb model $(GRADE_SRC)/ \
	        && for p in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < \$$p || exit 1; done \
	        && python3 $(GRADE_SRC)/model/gen_cases.py --out $(GRADE_SRC)/tests/cases reset \
	        > $(GRADE_SRC)/sources.log 2>&1"

# The grade's layout, stage by stage as release 1.0's

grade-place: grade-sources
	@$(MAKE) --no-print-directory place timing $(GRADE_VARS)

grade-gds: grade-sources
	@$(MAKE) --no-print-directory gds $(GRADE_VARS)

# The routed picture, also copied for the release notes
grade-picture: grade-sources
	@$(MAKE) --no-print-directory final_picture $(GRADE_VARS)
	@cp $(GRADE_BUILD)/final/ctu_final.png doc/ctu_1g1_final.png

# The grade's reset steps on release 1.1's RTL at 1.0 GHz, which must pass

ECO_PULSES_OUT := build/signoff/ctu_eco-pulses

eco-bench-pulses: eco-sources grade-sources
	@mkdir -p $(dir $(ECO_PULSES_OUT))
	@signoff run signoff/ctu_eco.toml --only design,bench -D rtl=pulses --out $(ECO_PULSES_OUT) \
	    > $(ECO_PULSES_OUT).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(ECO_PULSES_OUT).log; \
	test $$status = 0 && grep -q "^PASS  bench" $(ECO_PULSES_OUT).log \
	    || { echo "FAIL eco-bench-pulses: the grade's reset steps failed on the 1.1 RTL"; exit 1; }; \
	echo "PASS eco-bench-pulses: the grade's reset steps pass on the 1.1 RTL"

# Hand-off views of the grade, with its spare cells, and their check. The views
# are made from the final layout as grade-gds left it, which is not a
# prerequisite here: every stage command holds the thread count, so a call at
# another THREADS would lay the grade out again.

GRADE_HANDOFF := $(GRADE_BUILD)/handoff
GRADE_HANDOFF_VARS := $(GRADE_VARS) HANDOFF_LAYOUT= HANDOFF_FINAL=$(GRADE_BUILD)/final \
    HANDOFF=$(GRADE_HANDOFF) HANDOFF_WORK=$(GRADE_BUILD)/handoff-work HANDOFF_BUILD=$(GRADE_BUILD) \
    HANDOFF_LAYOUT_STAMPS='$(GRADE_BUILD)/*/*.stamp.json' HANDOFF_CHAINS=$(GRADE_BUILD)/stitch/chains.tsv \
    HANDOFF_SPARES=$(GRADE_BUILD)/place/spares.tsv

grade-handoff:
	@$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_VARS)

grade-check-views:
	@$(MAKE) --no-print-directory check-views $(GRADE_HANDOFF_VARS)

grade-check-views-fail:
	@$(MAKE) --no-print-directory check-views-fail $(GRADE_HANDOFF_VARS)

# Sign-off of the grade, then the project's own checks on its layout

GRADE_SIGNOFF_OUT := build/signoff/ctu_1g1
GRADE_CHECK_VARS := $(GRADE_VARS) CHECK_DEF=$(GRADE_BUILD)/final/ctu.def CHECK_NETLIST=$(GRADE_BUILD)/final/ctu.v \
    CHECK_CHAINS=$(GRADE_BUILD)/stitch/chains.tsv CHECK_DESIGN=grade/design_1g1.json \
    SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) CHECKS_BUILD=build/checks-1g1 SPARES_BUILD=$(GRADE_BUILD) \
    POINTS_NETLIST=$(GRADE_BUILD)/final/ctu.v POINTS_DESIGN=$(GRADE_SRC)/design.json POINTS_BUILD=build/equiv-points-1g1
GRADE_CHECKS := eco-bench-pulses check-scan check-xprop check-macro-paths check-vt check-m7 check-floorplan \
    check-spares equivalence-points grade-check-views grade-check-views-fail

grade-signoff: grade-gds grade-picture
	@mkdir -p $(dir $(GRADE_SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu_1g1.toml, log in $(GRADE_SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu_1g1.toml --out $(GRADE_SIGNOFF_OUT) > $(GRADE_SIGNOFF_OUT).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(GRADE_SIGNOFF_OUT).log; \
	for check in $(GRADE_CHECKS); do \
	    echo "sign-off of the grade: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(GRADE_CHECK_VARS) || { echo "sign-off: $$check failed on the grade"; status=1; }; \
	done; \
	exit $$status

# Worst paths of the grade's signed-off layout
grade-paths:
	@$(MAKE) --no-print-directory paths $(GRADE_VARS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT)

# Sign-off's early checks on the grade's placed design
grade-early: grade-place
	signoff run signoff/ctu_1g1.toml --early $(GRADE_BUILD)/place/ctu.def --out $(GRADE_BUILD)/early
