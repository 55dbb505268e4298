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
