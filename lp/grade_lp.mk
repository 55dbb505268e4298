# Release 3.1: the 1.1 GHz grade with each macro's clock gated by its enable
#
# Release 3.1 is release 3.0's RTL and bench, from release 3.0's patched copy
# of the sources (lp-sources), laid out again at 909 ps in release 1.0's slot
# with the grade's synthesis, macro clock lead and spare groups, and with the
# macro tree ending at the collars' clock gates as in release 3.0. Its design
# description names release 3.0's files with the clock at 0.909 ns, and its
# stages run into a build folder of their own.

GRADE_LP_BUILD := build/ctu_1g1_lp
# The macro inputs leave the tree with 19.6 ps in func at 909 ps, against the
# specification's 50 ps, since repair stops at SETUP_MARGIN. The repair of
# the tree and global route stages works them to 50 ps: the SDC's 30 ps of
# setup uncertainty plus the 40 ps between the two margins.
GRADE_LP_VARS := BUILD=$(GRADE_LP_BUILD) DESIGN_JSON=lp/design_1g1_lp.json PERIOD_PS=909 \
    CORE_SIZE="$(GRADE_CORE)" MACRO_CLOCK_LEAD=50 SPARE_GROUPS="11x4 6" MACRO_CLOCK_GATES="*.u_macro_gate.u_icg" \
    MACRO_REPAIR_UNCERTAINTY=70

.PHONY: grade-lp-ce-duty grade-lp-place grade-lp-cts grade-lp-global-route grade-lp-gds grade-lp-picture \
        grade-lp-handoff grade-lp-check-views grade-lp-check-views-fail grade-lp-signoff grade-lp-paths \
        grade-lp-early grade-lp-gate-timing grade-lp-clock-latency grade-lp-ir-wide grade-lp-macro-paths \
        stage-macro-paths grade-lp-stage-macro-paths lp-stage-macro-paths

# Macro enable duty of the workload at 909 ps, and the power that gated macro
# clocks leave, from release 2.1's sign-off of the grade
grade-lp-ce-duty: status-sources lp-sources
	@python3 lp/ce_duty.py --design status/design_1g1.json --simulator '$(SIM_RUN)' \
	    --cells $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    --gate-libraries $(PLATFORM_DIR)/lib/NLDM --signoff build/signoff/ctu_1g1_status --build build/lp/ce_duty_1g1

# The layout, stage by stage as release 1.0's

grade-lp-place: lp-sources
	@$(MAKE) --no-print-directory place timing $(GRADE_LP_VARS)

grade-lp-cts: lp-sources
	@$(MAKE) --no-print-directory cts $(GRADE_LP_VARS)

grade-lp-global-route: lp-sources
	@$(MAKE) --no-print-directory global_route $(GRADE_LP_VARS)

grade-lp-gds: lp-sources
	@$(MAKE) --no-print-directory gds $(GRADE_LP_VARS)

# The routed picture, also copied for the documents
grade-lp-picture: lp-sources
	@$(MAKE) --no-print-directory final_picture $(GRADE_LP_VARS)
	@cp $(GRADE_LP_BUILD)/final/ctu_final.png doc/ctu_1g1_lp_final.png

# Hand-off views of the layout, with its spare cells, and their check, made
# from the final layout as grade-lp-gds left it (see lp-handoff)

GRADE_LP_HANDOFF_VARS := $(GRADE_LP_VARS) HANDOFF_LAYOUT= HANDOFF_FINAL=$(GRADE_LP_BUILD)/final \
    HANDOFF=$(GRADE_LP_BUILD)/handoff HANDOFF_WORK=$(GRADE_LP_BUILD)/handoff-work HANDOFF_BUILD=$(GRADE_LP_BUILD) \
    HANDOFF_LAYOUT_STAMPS='$(GRADE_LP_BUILD)/*/*.stamp.json' HANDOFF_CHAINS=$(GRADE_LP_BUILD)/stitch/chains.tsv \
    HANDOFF_SPARES=$(GRADE_LP_BUILD)/place/spares.tsv

grade-lp-handoff:
	@$(MAKE) --no-print-directory handoff $(GRADE_LP_HANDOFF_VARS)

grade-lp-check-views:
	@$(MAKE) --no-print-directory check-views $(GRADE_LP_HANDOFF_VARS)

grade-lp-check-views-fail:
	@$(MAKE) --no-print-directory check-views-fail $(GRADE_LP_HANDOFF_VARS)

# Sign-off of the layout, then the project's own checks on it, with the drop
# at the SoC's wider strap pitch (92 um) last

GRADE_LP_SIGNOFF_OUT := build/signoff/ctu_1g1_lp
GRADE_LP_CHECK_VARS := $(GRADE_LP_VARS) CHECK_DEF=$(GRADE_LP_BUILD)/final/ctu.def \
    CHECK_NETLIST=$(GRADE_LP_BUILD)/final/ctu.v CHECK_CHAINS=$(GRADE_LP_BUILD)/stitch/chains.tsv \
    CHECK_DESIGN=lp/design_1g1_lp.json SIGNOFF_OUT=$(GRADE_LP_SIGNOFF_OUT) CHECKS_BUILD=build/checks-1g1-lp \
    SPARES_BUILD=$(GRADE_LP_BUILD) POINTS_NETLIST=$(GRADE_LP_BUILD)/final/ctu.v POINTS_DESIGN=$(LP_SRC)/design.json \
    POINTS_BUILD=build/equiv-points-1g1-lp MACRO_GATES="*.u_macro_gate.u_icg" MACRO_GATE_COUNT=20
GRADE_LP_CHECKS := check-scan check-xprop check-macro-paths check-macro-paths-mbist check-vt check-m7 check-floorplan \
    check-spares equivalence-points grade-lp-check-views grade-lp-check-views-fail grade-lp-ir-wide

grade-lp-signoff: grade-lp-gds grade-lp-picture
	@mkdir -p $(dir $(GRADE_LP_SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu_1g1_lp.toml, log in $(GRADE_LP_SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu_1g1_lp.toml --out $(GRADE_LP_SIGNOFF_OUT) > $(GRADE_LP_SIGNOFF_OUT).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(GRADE_LP_SIGNOFF_OUT).log; \
	for check in $(GRADE_LP_CHECKS); do \
	    echo "sign-off of release 3.1: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(GRADE_LP_CHECK_VARS) || { echo "sign-off: $$check failed on release 3.1"; status=1; }; \
	done; \
	exit $$status

# One of the project's checks on the layout, as the sign-off target runs it
grade-lp-macro-paths:
	@$(MAKE) --no-print-directory check-macro-paths $(GRADE_LP_CHECK_VARS)

# Worst paths of the signed-off layout
grade-lp-paths:
	@$(MAKE) --no-print-directory paths $(GRADE_LP_VARS) SIGNOFF_OUT=$(GRADE_LP_SIGNOFF_OUT)

# Sign-off's early checks on the placed design
grade-lp-early: grade-lp-place
	signoff run signoff/ctu_1g1_lp.toml --early $(GRADE_LP_BUILD)/place/ctu.def --out $(GRADE_LP_BUILD)/early

# Delay of each macro clock gate and slew at its macro's clock pin, at each
# of sign-off's corners, on the signed-off layout
grade-lp-gate-timing:
	@python3 scripts/macro_gate_timing.py --signoff $(GRADE_LP_SIGNOFF_OUT) --sdc $(MACRO_SDC) \
	    --gates '*.u_macro_gate.u_icg' --build build/integration-1g1-lp

# Clock insertion delay at both corners, the macros at their own clock pins
grade-lp-clock-latency:
	@$(MAKE) --no-print-directory clock-latency PERIOD_PS=909 DOC_LAYOUT=$(GRADE_LP_BUILD)/final \
	    DOC_SIGNOFF=$(GRADE_LP_SIGNOFF_OUT) DOC_BUILD=build/integration-1g1-lp

# Static drop with the SoC's straps every 92 um: sign-off's drop check on
# the wider feed, which fails over 3% on either rail
grade-lp-ir-wide:
	@$(MAKE) --no-print-directory ir-wide FEED_CONFIG=signoff/ctu_1g1_lp.toml FEED_RUN=1g1_lp_wide \
	    DOC_BUILD=build/integration-1g1-lp

# Macro input and gate enable paths in func and mbist at SS, on the placed
# design with ideal clocks and after the clock tree stage, for any part's
# BUILD. The 50 ps margin holds in func, and mbist must meet the clock. Any
# that misses fails the target.
STAGE_MACRO_PATHS_MODES := func mbist

stage-macro-paths:
	@status=0; \
	for stage in place:--placed=$(BUILD)/place/ctu.def cts:--tree=$(BUILD)/cts/ctu.odb; do \
	    for mode in $(STAGE_MACRO_PATHS_MODES); do \
	        echo "stage-macro-paths: $${stage%%:*}, $$mode"; \
	        python3 scripts/check_macro_paths.py $${stage#*:} --sdc constraints/ctu_$$mode.sdc --mode $$mode \
	            --margin $$(test $$mode = func && echo 50 || echo 0) \
	            $(if $(MACRO_CLOCK_GATES),--gates '$(MACRO_CLOCK_GATES)' --gate-count 20) --timer '$(PNR)' \
	            --build $(BUILD)/macro_paths/$${stage%%:*}_$$mode > $(BUILD)/macro_paths/$${stage%%:*}_$$mode.log 2>&1 \
	            || status=1; \
	        grep -E "^(PASS|FAIL) " $(BUILD)/macro_paths/$${stage%%:*}_$$mode.log | tail -n 1; \
	    done; \
	done; \
	exit $$status

grade-lp-stage-macro-paths:
	@mkdir -p $(GRADE_LP_BUILD)/macro_paths
	@$(MAKE) --no-print-directory stage-macro-paths $(GRADE_LP_VARS)

lp-stage-macro-paths:
	@mkdir -p $(LP_BUILD)/macro_paths
	@$(MAKE) --no-print-directory stage-macro-paths $(LP_VARS)

# Macro input, gate enable and read paths in mbist on the signed-off layout,
# which fail below 0
grade-lp-macro-paths-mbist:
	@$(MAKE) --no-print-directory check-macro-paths-mbist $(GRADE_LP_CHECK_VARS)

.PHONY: grade-lp-macro-paths-mbist
