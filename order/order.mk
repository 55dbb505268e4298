# Release 4.1: configuration writes taken behind a held response
#
# Release 3.0's RTL and bench with the fix and its bench steps, applied to one
# copy in the build folder, which the three parts share. Each part takes the
# fix on the spare gates of its released routed layout, in the metal layers
# alone.

ORDER_SRC := build/order/src
ORDER_PATCHES := $(LP_PATCHES) order/rtl.patch order/tb.patch
ORDER_CASES := $(LP_CASES)

.PHONY: order-sources order-bench-frozen order-synth order-grade-synth

order-sources:
	@$(STAGE) $(ORDER_SRC)/sources \
	    --inputs $(LP_COPIED) $(ORDER_PATCHES) order/order.mk \
	    --outputs $(ORDER_SRC)/rtl/ctu_config.sv $(ORDER_SRC)/tb/ctu_tb.sv \
	        $(foreach run,$(ORDER_CASES),$(ORDER_SRC)/tests/cases/$(run).steps) \
	    -- "rm -rf $(ORDER_SRC)/rtl $(ORDER_SRC)/tb $(ORDER_SRC)/model $(ORDER_SRC)/tests $(ORDER_SRC)/design.json \
	        && mkdir -p $(ORDER_SRC) && cp -r design.json rtl tb model $(ORDER_SRC)/ \
	        && for p in $(ORDER_PATCHES); do patch -s -p1 -d $(ORDER_SRC) < \$$p || exit 1; done \
	        && python3 $(ORDER_SRC)/model/gen_cases.py --out $(ORDER_SRC)/tests/cases $(ORDER_CASES) \
	        > $(ORDER_SRC)/sources.log 2>&1"

# Release 4.1's bench on release 3.0's RTL: the registers run must fail
ORDER_FROZEN_OUT := build/signoff/order-frozen

order-bench-frozen: order-sources lp-sources
	@mkdir -p $(dir $(ORDER_FROZEN_OUT))
	@signoff run signoff/ctu_lp_order.toml --only design,bench -D rtl=frozen --out $(ORDER_FROZEN_OUT) \
	    > $(ORDER_FROZEN_OUT).log 2>&1; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(ORDER_FROZEN_OUT).log; \
	grep -rh --include="*.log" "^BENCH FAIL" $(ORDER_FROZEN_OUT)/bench | sort -u | head -n 20; \
	failed=$$(grep -l "^BENCH FAIL" $(ORDER_FROZEN_OUT)/bench/run.*.log | xargs -r -n 1 basename | tr '\n' ' '); \
	grep -q "^PASS  design" $(ORDER_FROZEN_OUT).log && grep -q "^FAIL  bench" $(ORDER_FROZEN_OUT).log \
	    && [ "$$failed" = "run.test=registers,cases=.log " ] \
	    || { echo "FAIL order-bench-frozen: the 4.1 bench did not fail the registers run alone on the 3.0 RTL ($$failed)"; exit 1; }; \
	lost=$$(grep -c "^ERROR registers .*(address 03, .*value 00000000 .*expected 00000001" \
	    "$(ORDER_FROZEN_OUT)/bench/run.test=registers,cases=.log"); \
	[ "$$lost" = 4 ] || { echo "FAIL order-bench-frozen: $$lost of the 4 clears behind reads lost the count, not all 4"; exit 1; }; \
	echo "PASS order-bench-frozen: on the 3.0 RTL all 4 clears behind reads lose the count, as they must"

# Synthesis of the fixed RTL at each clock: sign-off's reference netlists for
# the ECO'd layouts, and the reference of the spare mapping
ORDER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("order/design_order.json"))["files"]))')

order-synth: order-sources
	@$(STAGE) build/order/synth/synth \
	    --inputs order/design_order.json $(ORDER_RTL) tools/synth.tcl $(SDC_FILES) \
	    --outputs build/order/synth/ctu.v \
	    -- "env SYNTH_TOP=ctu SYNTH_LANES=$(LANES) SYNTH_FILES='$(ORDER_RTL)' SYNTH_OUT=build/order/synth \
	        SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(SYNTH_RUN) > build/order/synth/synth.log 2>&1"

order-grade-synth: PERIOD_PS = 909
order-grade-synth: order-sources
	@$(STAGE) build/order/synth_909/synth \
	    --inputs order/design_1g1_order.json $(ORDER_RTL) tools/synth.tcl $(SDC_FILES) \
	    --outputs build/order/synth_909/ctu.v \
	    -- "env SYNTH_TOP=ctu SYNTH_LANES=$(LANES) SYNTH_FILES='$(ORDER_RTL)' SYNTH_OUT=build/order/synth_909 \
	        SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(SYNTH_RUN) > build/order/synth_909/synth.log 2>&1"

# The spare mapping on release 3.1's placed design, which the landing checks
# build: with the fixed RTL's synthesis as reference it must find the pins,
# and with release 3.1's own synthesis it must stop, since nothing differs
ORDER_MAP := build/order/map
ORDER_MAP_RUN = python3 scripts/ready_spare_eco.py --netlist $(GRADE_LP_BUILD)/place/ctu.v \
    --def $(GRADE_LP_BUILD)/place/ctu.def --spares $(GRADE_LP_BUILD)/place/spares.tsv --platform $(PLATFORM_DIR) \
    --plan $(ORDER_MAP)/plan.tsv --report $(ORDER_MAP)/spares_used.tsv

.PHONY: order-map-placed order-map-placed-fail

order-map-placed: order-grade-synth
	@test -f $(GRADE_LP_BUILD)/place/ctu.v || { echo "order-map-placed: no placed design of release 3.1"; exit 1; }
	@mkdir -p $(ORDER_MAP)
	@$(ORDER_MAP_RUN) --reference build/order/synth_909/ctu.v
	@grep -q "^connect" $(ORDER_MAP)/plan.tsv || { echo "FAIL order-map-placed: the plan connects nothing"; exit 1; }

order-map-placed-fail:
	@test -f $(GRADE_LP_BUILD)/place/ctu.v || { echo "order-map-placed-fail: no placed design of release 3.1"; exit 1; }
	@mkdir -p $(ORDER_MAP)
	@rm -f $(ORDER_MAP)/plan.tsv
	@if $(ORDER_MAP_RUN) --reference $(GRADE_LP_BUILD)/synth/ctu.v; then \
	    echo "FAIL order-map-placed-fail: the mapping gave a plan against the unfixed RTL"; exit 1; fi
	@test ! -f $(ORDER_MAP)/plan.tsv || { echo "FAIL order-map-placed-fail: a plan was written"; exit 1; }
	@echo "PASS order-map-placed-fail: the mapping stops against the unfixed RTL, as it must"

# One part's metal-only ECO, its final database, GDS, picture, hand-off and
# sign-off. Arguments: target prefix, part name, released part's build folder,
# its layout variables, the reference synthesis target and netlist, the period
# in ps, the picture's name and the design description of the bench.
define ORDER_PART

$(1)_BUILD := build/$(2)
$(1)_BASE := $(3)/final
$(1)_ECO := build/$(2)/eco
$(1)_FINAL := build/$(2)/final

# Rounds of mapping the fix onto the released layout's spares, joining them
# on its routed database and routing the changed nets, until no other net's
# wires move
$(1)_PLAN := python3 scripts/ready_spare_eco.py --netlist $(3)/final/ctu.v --def $(3)/final/ctu.def \
    --reference $(6) --spares $(3)/place/spares.tsv --platform $$(PLATFORM_DIR) \
    --avoid build/$(2)/eco/avoid.txt --plan build/$(2)/eco/plan.tsv --report build/$(2)/eco/spares_used.tsv
$(1)_ROUTE := env INPUT_DB=$(3)/final/ctu.odb ECO_PLAN=build/$(2)/eco/plan.tsv STAGE_DIR=build/$(2)/eco \
    MODE_SDCS='$$(MODE_SDCS)' $$(PNR) flow/spare_eco.tcl
$(1)_COMPARE := python3 scripts/compare_wires.py $(3)/final/ctu.def build/$(2)/eco/ctu.def \
    --allowed build/$(2)/eco/nets.txt --report build/$(2)/eco/wires.tsv --moved build/$(2)/eco/moved.tsv

.PHONY: $(1)-layout $(1)-final $(1)-gds $(1)-picture $(1)-handoff $(1)-check-views $(1)-check-views-fail \
        $(1)-signoff $(1)-ir-wide $(1)-paths $(1)-gate-timing $(1)-clock-latency

$(1)-layout: PERIOD_PS = $(7)
$(1)-layout: $(5)
	@$$(STAGE) build/$(2)/eco/eco \
	    --inputs $(3)/final/ctu.odb $(3)/final/ctu.def $(3)/final/ctu.v $(3)/place/spares.tsv $(6) \
	        scripts/ready_spare_eco.py scripts/spare_eco.py scripts/spare_eco_rounds.py scripts/compare_wires.py \
	        scripts/netlist.py scripts/prove_points.py $$(CORNER_SETUP) $$(SDC_FILES) flow/spare_eco.tcl \
	        $$(PNR_HOOKS) $$(ECO_HOOKS) \
	    --outputs build/$(2)/eco/ctu.odb build/$(2)/eco/ctu.def build/$(2)/eco/plan.tsv \
	        build/$(2)/eco/spares_used.tsv build/$(2)/eco/nets.txt build/$(2)/eco/wires.tsv \
	    -- "python3 scripts/spare_eco_rounds.py --folder build/$(2)/eco \
	        --plan \"$$($(1)_PLAN) > build/$(2)/eco/plan.log 2>&1\" \
	        --route \"$$($(1)_ROUTE) > build/$(2)/eco/eco.log 2>&1\" \
	        --compare \"$$($(1)_COMPARE) > build/$(2)/eco/wires.log 2>&1\" \
	        > build/$(2)/eco/rounds.log 2>&1"

$(1)-final: PERIOD_PS = $(7)
$(1)-final: $(1)-layout
	@$$(STAGE) build/$(2)/final/final \
	    --inputs build/$(2)/eco/ctu.odb $$(CORNER_SETUP) $$(SDC_FILES) flow/final.tcl $$(PNR_HOOKS) \
	    --outputs build/$(2)/final/ctu.odb build/$(2)/final/ctu.def build/$(2)/final/ctu.v \
	        build/$(2)/final/timing.rpt \
	    -- "env INPUT_DB=build/$(2)/eco/ctu.odb STAGE_DIR=build/$(2)/final MODE_SDCS='$$(MODE_SDCS)' \
	        TIMING_REPORT=build/$(2)/final/timing.rpt \
	        $$(PNR) flow/final.tcl > build/$(2)/final/final.log 2>&1"

$(1)-gds: $(1)-final
	@$$(STAGE) build/$(2)/final/gds \
	    --inputs build/$(2)/final/ctu.def flow/gds.py flow/check_reservation.py \
	    --outputs build/$(2)/final/ctu.gds build/$(2)/final/reservation.rpt \
	    -- "python3 flow/gds.py build/$(2)/final/ctu.def --lyt $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	            --lef $$(PLATFORM_LEFS) --gds $$(PLATFORM_GDS) --out build/$(2)/final/ctu.gds \
	            > build/$(2)/final/gds.log 2>&1 \
	        && python3 flow/check_reservation.py build/$(2)/final/ctu.gds \
	            --report build/$(2)/final/reservation.rpt >> build/$(2)/final/gds.log 2>&1"

# Routed picture, also copied for the release notes
$(1)-picture: $(1)-final
	@$$(STAGE) build/$(2)/final/picture \
	    --inputs build/$(2)/final/ctu.def flow/picture.tcl flow/picture_palette.py \
	    --outputs build/$(2)/final/ctu_final.png \
	    -- "env DEF=build/$(2)/final/ctu.def IMAGE=build/$(2)/final/ctu_final_rgb.png \
	        $$(VIEWER) flow/picture.tcl > build/$(2)/final/picture.log 2>&1 \
	        && python3 flow/picture_palette.py build/$(2)/final/ctu_final_rgb.png \
	            --def build/$(2)/final/ctu.def --colours 16 --limit 1000000 \
	            --out build/$(2)/final/ctu_final.png >> build/$(2)/final/picture.log 2>&1 \
	        && rm build/$(2)/final/ctu_final_rgb.png"
	@cp build/$(2)/final/ctu_final.png doc/$(8)

# Hand-off views, whose spare table marks the spares used, and their check.
# The views are made from the final layout as the GDS target left it.
$(1)_HANDOFF_VARS := $$($(4)) HANDOFF_LAYOUT= HANDOFF_FINAL=build/$(2)/final \
    HANDOFF=build/$(2)/handoff HANDOFF_WORK=build/$(2)/handoff-work HANDOFF_BUILD=build/$(2) \
    HANDOFF_LAYOUT_STAMPS='build/$(2)/*/*.stamp.json' HANDOFF_CHAINS=$(3)/stitch/chains.tsv \
    HANDOFF_SPARES=$(3)/place/spares.tsv HANDOFF_SPARES_USED=build/$(2)/eco/spares_used.tsv

$(1)-handoff:
	@$$(MAKE) --no-print-directory handoff $$($(1)_HANDOFF_VARS)

$(1)-check-views:
	@$$(MAKE) --no-print-directory check-views $$($(1)_HANDOFF_VARS)

$(1)-check-views-fail:
	@$$(MAKE) --no-print-directory check-views-fail $$($(1)_HANDOFF_VARS)

# Static drop with the SoC's straps every 92 um, which fails over 3% on either rail
$(1)-ir-wide:
	@$$(MAKE) --no-print-directory ir-wide FEED_CONFIG=signoff/$(2).toml FEED_RUN=$(patsubst ctu_%,%,$(2))_wide \
	    DOC_BUILD=build/integration-$(2)

# Sign-off, then the project's own checks. Scan chains, floorplan and spare
# places are the released layout's, which the ECO keeps.
$(1)_SIGNOFF_OUT := build/signoff/$(2)
$(1)_CHECK_VARS := $$($(4)) CHECK_DEF=build/$(2)/final/ctu.def CHECK_NETLIST=build/$(2)/final/ctu.v \
    CHECK_CHAINS=$(3)/stitch/chains.tsv CHECK_DESIGN=$(9) \
    SIGNOFF_OUT=build/signoff/$(2) CHECKS_BUILD=build/checks-$(2) \
    SPARES_BUILD=$(3) SPARES_DEF=build/$(2)/final/ctu.def SPARES_USED=build/$(2)/eco/spares_used.tsv \
    WIRES_START=$(3)/final/ctu.def WIRES_ALLOWED=build/$(2)/eco/nets.txt \
    POINTS_NETLIST=build/$(2)/final/ctu.v POINTS_DESIGN=$$(ORDER_SRC)/design.json POINTS_BUILD=build/equiv-points-$(2) \
    MACRO_GATES="*.u_macro_gate.u_icg" MACRO_GATE_COUNT=20
$(1)_CHECKS := check-scan check-xprop check-macro-paths check-macro-paths-mbist check-vt check-m7 check-floorplan \
    check-spares check-wires equivalence-points $(1)-check-views $(1)-check-views-fail $(1)-ir-wide

$(1)-signoff: $(1)-gds $(1)-picture
	@mkdir -p build/signoff
	@echo "sign-off: signoff run signoff/$(2).toml, log in build/signoff/$(2).log"
	@status=0; \
	signoff run signoff/$(2).toml --out build/signoff/$(2) > build/signoff/$(2).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" build/signoff/$(2).log; \
	$$(MAKE) --no-print-directory $(1)-handoff || { echo "sign-off: the hand-off of $(2) failed"; status=1; }; \
	for check in $$($(1)_CHECKS); do \
	    echo "sign-off of $(2): make $$$$check"; \
	    $$(MAKE) --no-print-directory $$$$check $$($(1)_CHECK_VARS) || { echo "sign-off: $$$$check failed on $(2)"; status=1; }; \
	done; \
	exit $$$$status

# Delay of each macro clock gate and slew at its macro's clock pin, and the
# clock insertion delay at both corners, on the signed-off layout
$(1)-gate-timing:
	@python3 scripts/macro_gate_timing.py --signoff build/signoff/$(2) --sdc $$(MACRO_SDC) \
	    --gates '*.u_macro_gate.u_icg' --build build/integration-$(2)

$(1)-clock-latency:
	@$$(MAKE) --no-print-directory clock-latency PERIOD_PS=$(7) DOC_LAYOUT=build/$(2)/final \
	    DOC_SIGNOFF=build/signoff/$(2) DOC_BUILD=build/integration-$(2)

# Worst paths of the signed-off layout
$(1)-paths:
	@$$(MAKE) --no-print-directory paths $$($(4)) SIGNOFF_OUT=build/signoff/$(2)

# One own check on the part, as sign-off runs it: make PREFIX-check-CHECK
$(1)-check-%:
	@$$(MAKE) --no-print-directory $$* $$($(1)_CHECK_VARS)

endef

$(eval $(call ORDER_PART,lp-order,ctu_lp_order,$(LP_BUILD),LP_VARS,order-synth,build/order/synth/ctu.v,1000,ctu_lp_order_final.png,order/design_order.json))
$(eval $(call ORDER_PART,grade-lp-order,ctu_1g1_lp_order,$(GRADE_LP_BUILD),GRADE_LP_VARS,order-grade-synth,build/order/synth_909/ctu.v,909,ctu_1g1_lp_order_final.png,order/design_1g1_order.json))
$(eval $(call ORDER_PART,compact-order,ctu_compact_order,$(COMPACT_BUILD),COMPACT_VARS,order-synth,build/order/synth/ctu.v,1000,ctu_compact_order_final.png,order/design_order.json))
