# Release 3.0: the 1.0 GHz part with each macro's clock gated by its enable
#
# Release 3.0 is release 2.1's RTL with a clock gate in each memory collar,
# laid out again at 1.0 GHz in release 1.0's slot, with spare cells. Its
# sources are a copy of the frozen RTL and bench with release 2.1's patches
# and the ones here applied, and its flow is release 1.0's stages, run with
# the variables below into a build folder of its own.

LP_BUILD := build/ctu_lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(STATUS_PATCHES) lp/rtl.patch lp/tb.patch
LP_COPIED := design.json $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)
LP_CASES := $(STATUS_CASES)

# Release 1.0's core, which gives the die, macro places and pins. The macro
# tree ends at the collars' clock gates.
LP_VARS := BUILD=$(LP_BUILD) DESIGN_JSON=lp/design_lp.json PERIOD_PS=1000 \
    CORE_SIZE="$(GRADE_CORE)" MACRO_CLOCK_LEAD=50 SPARE_GROUPS="11x4 6" MACRO_CLOCK_GATES="*.u_macro_gate.u_icg"

.PHONY: lp-sources lp-place lp-cts lp-global-route lp-gds lp-picture lp-handoff lp-check-views lp-check-views-fail \
        lp-signoff lp-paths lp-early lp-gate-timing lp-clock-latency

lp-sources:
	@$(STAGE) $(LP_SRC)/sources \
	    --inputs $(LP_COPIED) $(LP_PATCHES) lp/lp.mk \
	    --outputs $(LP_SRC)/rtl/ctu_macro_clock_gate.sv $(LP_SRC)/tb/ctu_tb.sv \
	        $(foreach run,$(LP_CASES),$(LP_SRC)/tests/cases/$(run).steps) \
	    -- "rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(LP_SRC)/design.json \
	        && mkdir -p $(LP_SRC) && cp -r design.json rtl tb model $(LP_SRC)/ \
	        && for p in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < \$$p || exit 1; done \
	        && python3 $(LP_SRC)/model/gen_cases.py --out $(LP_SRC)/tests/cases $(LP_CASES) \
	        > $(LP_SRC)/sources.log 2>&1"

# Macro enable duty of release 2.1's workload, and the power that gated macro
# clocks leave, from release 2.1's sign-off run
lp-ce-duty: status-sources lp-sources
	@python3 lp/ce_duty.py --design status/design_fixed.json --simulator '$(SIM_RUN)' \
	    --cells $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    --gate-libraries $(PLATFORM_DIR)/lib/NLDM --signoff build/signoff/ctu_status --build build/lp/ce_duty

# Release 3.0's bench on release 2.1's ungated RTL: the macro clock check must fail every run
LP_UNGATED := build/lp/ungated
LP_UNGATED_OUT := build/signoff/lpbench-ungated

lp-bench-ungated: status-sources lp-sources
	@mkdir -p $(LP_UNGATED) $(dir $(LP_UNGATED_OUT))
	@python3 -c 'import json; design = json.load(open("lp/design_lp.json")); \
	    design["files"] = json.load(open("status/design_fixed.json"))["files"]; \
	    json.dump(design, open("$(LP_UNGATED)/design.json", "w"), indent=2)'
	@printf 'include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml"]\nname = "ctu_lp_ungated"\ndesign = "%s"\n\n[vars]\nperiod_ps = "1000"\n' \
	    $(LP_UNGATED)/design.json > $(LP_UNGATED)/ctu_lp_ungated.toml
	@signoff run $(LP_UNGATED)/ctu_lp_ungated.toml --only design,bench --out $(LP_UNGATED_OUT) > $(LP_UNGATED_OUT).log 2>&1; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(LP_UNGATED_OUT).log; \
	grep -rh --include="*.log" "^BENCH FAIL" $(LP_UNGATED_OUT)/bench | sort -u; \
	runs=$$(ls $(LP_UNGATED_OUT)/bench/run.*.log | wc -l); \
	caught=$$(grep -l "^BENCH FAIL .* rising edges at clk against" $(LP_UNGATED_OUT)/bench/run.*.log | wc -l); \
	grep -q "^PASS  design" $(LP_UNGATED_OUT).log && [ $$runs -eq 12 ] && [ $$caught -eq $$runs ] \
	    || { echo "FAIL lp-bench-ungated: the clock check failed $$caught of $$runs runs on the 2.1 RTL, not all 12"; exit 1; }; \
	echo "PASS lp-bench-ungated: the clock check fails all $$runs runs on the 2.1 RTL, as it must"

# Hand mutants of the macro clock gate, each run through the bench with and
# without the clock check
lp-gate-mutants: lp-sources
	@python3 lp/gate_mutants.py

.PHONY: lp-ce-duty lp-bench-ungated lp-gate-mutants

# The layout, stage by stage as release 1.0's

lp-place: lp-sources
	@$(MAKE) --no-print-directory place timing $(LP_VARS)

lp-cts: lp-sources
	@$(MAKE) --no-print-directory cts $(LP_VARS)

lp-global-route: lp-sources
	@$(MAKE) --no-print-directory global_route $(LP_VARS)

lp-gds: lp-sources
	@$(MAKE) --no-print-directory gds $(LP_VARS)

# The routed picture, also copied for the release notes
lp-picture: lp-sources
	@$(MAKE) --no-print-directory final_picture $(LP_VARS)
	@cp $(LP_BUILD)/final/ctu_final.png doc/ctu_lp_final.png

# Hand-off views of the layout, with its spare cells, and their check. The
# views are made from the final layout as lp-gds left it, which is not a
# prerequisite here: every stage command holds the thread count, so a call at
# another THREADS would lay the part out again.

LP_HANDOFF := $(LP_BUILD)/handoff
LP_HANDOFF_VARS := $(LP_VARS) HANDOFF_LAYOUT= HANDOFF_FINAL=$(LP_BUILD)/final \
    HANDOFF=$(LP_HANDOFF) HANDOFF_WORK=$(LP_BUILD)/handoff-work HANDOFF_BUILD=$(LP_BUILD) \
    HANDOFF_LAYOUT_STAMPS='$(LP_BUILD)/*/*.stamp.json' HANDOFF_CHAINS=$(LP_BUILD)/stitch/chains.tsv \
    HANDOFF_SPARES=$(LP_BUILD)/place/spares.tsv

lp-handoff:
	@$(MAKE) --no-print-directory handoff $(LP_HANDOFF_VARS)

lp-check-views:
	@$(MAKE) --no-print-directory check-views $(LP_HANDOFF_VARS)

lp-check-views-fail:
	@$(MAKE) --no-print-directory check-views-fail $(LP_HANDOFF_VARS)

# Sign-off of the layout, then the project's own checks on it. The macro path
# check times the macro clock gates' enables as macro inputs.

LP_SIGNOFF_OUT := build/signoff/ctu_lp
LP_CHECK_VARS := $(LP_VARS) CHECK_DEF=$(LP_BUILD)/final/ctu.def CHECK_NETLIST=$(LP_BUILD)/final/ctu.v \
    CHECK_CHAINS=$(LP_BUILD)/stitch/chains.tsv CHECK_DESIGN=lp/design_lp.json \
    SIGNOFF_OUT=$(LP_SIGNOFF_OUT) CHECKS_BUILD=build/checks-lp SPARES_BUILD=$(LP_BUILD) \
    POINTS_NETLIST=$(LP_BUILD)/final/ctu.v POINTS_DESIGN=$(LP_SRC)/design.json POINTS_BUILD=build/equiv-points-lp \
    MACRO_GATES="*.u_macro_gate.u_icg" MACRO_GATE_COUNT=20
LP_CHECKS := check-scan check-xprop check-macro-paths check-macro-paths-mbist check-vt check-m7 check-floorplan \
    check-spares equivalence-points lp-check-views lp-check-views-fail

lp-signoff: lp-gds lp-picture
	@mkdir -p $(dir $(LP_SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu_lp.toml, log in $(LP_SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu_lp.toml --out $(LP_SIGNOFF_OUT) > $(LP_SIGNOFF_OUT).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(LP_SIGNOFF_OUT).log; \
	for check in $(LP_CHECKS); do \
	    echo "sign-off of release 3.0: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(LP_CHECK_VARS) || { echo "sign-off: $$check failed on release 3.0"; status=1; }; \
	done; \
	exit $$status

# Worst paths of the signed-off layout
lp-paths:
	@$(MAKE) --no-print-directory paths $(LP_VARS) SIGNOFF_OUT=$(LP_SIGNOFF_OUT)

# Sign-off's early checks on the placed design
lp-early: lp-place
	signoff run signoff/ctu_lp.toml --early $(LP_BUILD)/place/ctu.def --out $(LP_BUILD)/early

# Delay of each macro clock gate and slew at its macro's clock pin, at each
# of sign-off's corners, on the signed-off layout
lp-gate-timing:
	@python3 scripts/macro_gate_timing.py --signoff $(LP_SIGNOFF_OUT) --sdc $(MACRO_SDC) \
	    --gates '*.u_macro_gate.u_icg' --build build/integration-lp

# Clock insertion delay at both corners, with the macros measured at their
# own clock pins behind the gates
lp-clock-latency:
	@$(MAKE) --no-print-directory clock-latency DOC_LAYOUT=$(LP_BUILD)/final DOC_SIGNOFF=$(LP_SIGNOFF_OUT) \
	    DOC_BUILD=build/integration-lp

# Macro input, gate enable and read paths in mbist on the signed-off layout,
# which fail below 0
lp-macro-paths-mbist:
	@$(MAKE) --no-print-directory check-macro-paths-mbist $(LP_CHECK_VARS)

.PHONY: lp-macro-paths-mbist
