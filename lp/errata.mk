# Errata steps of releases 1.0 to 2.0
#
# engine_busy read right behind deltas, on release 1.1's RTL, which releases
# 1.0 and 2.0 share, and on release 2.1's. The steps are lp/errata_tb.patch on
# release 2.1's sources, applied to a copy of their own, which holds the
# vectors of both releases.

ERRATA_SRC := build/errata/src
ERRATA_PATCHES := $(STATUS_PATCHES) lp/errata_tb.patch
ERRATA_COPIED := design.json $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)
ERRATA_CASES := busy_reads busy_reads_1_1

.PHONY: errata-sources errata-bench errata-bench-fixed errata-mutant

errata-sources:
	@$(STAGE) $(ERRATA_SRC)/sources \
	    --inputs $(ERRATA_COPIED) $(ERRATA_PATCHES) lp/errata.mk \
	    --outputs $(ERRATA_SRC)/tb/ctu_tb.sv \
	        $(foreach run,$(ERRATA_CASES),$(ERRATA_SRC)/tests/cases/$(run).steps) \
	    -- "rm -rf $(ERRATA_SRC)/rtl $(ERRATA_SRC)/tb $(ERRATA_SRC)/model $(ERRATA_SRC)/tests $(ERRATA_SRC)/design.json \
	        && mkdir -p $(ERRATA_SRC) && cp -r design.json rtl tb model $(ERRATA_SRC)/ \
	        && for p in $(ERRATA_PATCHES); do patch -s -p1 -d $(ERRATA_SRC) < \$$p || exit 1; done \
	        && python3 $(ERRATA_SRC)/model/gen_cases.py --out $(ERRATA_SRC)/tests/cases $(ERRATA_CASES) \
	        > $(ERRATA_SRC)/sources.log 2>&1"

# Run sign-off's design and bench checks on one design description into
# build/signoff/errata-NAME, and print their verdicts and first failures
define errata_run
@mkdir -p build/signoff
@signoff run signoff/ctu_errata.toml --only design,bench -D design=$(2) --out build/signoff/errata-$(1) \
        > build/signoff/errata-$(1).log 2>&1; \
    grep -E "^(PASS|FAIL|SIGNOFF)" build/signoff/errata-$(1).log; \
    grep -rh --include="*.log" "^BENCH FAIL" build/signoff/errata-$(1)/bench | sort -u | head -n 20
endef

# The steps with release 1.1's values on release 1.1's RTL: they must pass
errata-bench: errata-sources eco-sources
	$(call errata_run,frozen,lp/design_errata.json)
	@grep -q "^PASS  design" build/signoff/errata-frozen.log && grep -q "^PASS  bench" build/signoff/errata-frozen.log \
	    || { echo "FAIL errata-bench: the errata steps failed on the 1.1 RTL"; exit 1; }
	@echo "PASS errata-bench: the errata steps pass on the 1.1 RTL"

# The steps with release 2.1's values on release 2.1's RTL: they must pass
errata-bench-fixed: errata-sources status-sources
	$(call errata_run,fixed,lp/design_errata_fixed.json)
	@grep -q "^PASS  design" build/signoff/errata-fixed.log && grep -q "^PASS  bench" build/signoff/errata-fixed.log \
	    || { echo "FAIL errata-bench-fixed: the errata steps failed on the 2.1 RTL"; exit 1; }
	@echo "PASS errata-bench-fixed: the errata steps pass on the 2.1 RTL"

# Release 2.1's RTL with push_pending left out of engine_busy, in a copy of
# its own: the 2.1 steps must fail on a STATUS read
ERRATA_MUTANT := lp/errata_mutant.patch
ERRATA_MUTANT_SRC := build/errata/mutant

errata-mutant: errata-sources status-sources
	@rm -rf $(ERRATA_MUTANT_SRC) && mkdir -p $(ERRATA_MUTANT_SRC) && cp -r $(STATUS_SRC)/rtl $(ERRATA_MUTANT_SRC)/ \
	    && patch -s -p1 -d $(ERRATA_MUTANT_SRC) < $(ERRATA_MUTANT) \
	    && sed 's|$(STATUS_SRC)/rtl/|$(ERRATA_MUTANT_SRC)/rtl/|' lp/design_errata_fixed.json \
	    > $(ERRATA_MUTANT_SRC)/design.json
	$(call errata_run,mutant,$(ERRATA_MUTANT_SRC)/design.json)
	@grep -q "^PASS  design" build/signoff/errata-mutant.log && grep -q "^FAIL  bench" build/signoff/errata-mutant.log \
	    && grep -rqh --include="*.log" "^BENCH FAIL busy_reads: .*(address 02" build/signoff/errata-mutant/bench \
	    || { echo "FAIL errata-mutant: the 2.1 steps did not fail on a STATUS read with the mutant"; exit 1; }
	@echo "PASS errata-mutant: the 2.1 steps fail on the mutant, as they must"
