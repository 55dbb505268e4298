# Release 2.1: the STATUS faults fixed in both parts
#
# The frozen rtl/ and tb/ stay as they are. Release 2.1's sources are release
# 1.1's patches, the 1.1 GHz grade's bench steps and the STATUS fix with its
# bench steps, applied to one copy in the build folder, which both parts share.

STATUS_SRC := build/status/src
STATUS_PATCHES := eco/rtl.patch eco/tb.patch grade/tb.patch status/rtl.patch status/tb.patch
STATUS_COPIED := design.json $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)
# Runs whose vectors the patched generator writes into the copy
STATUS_CASES := registers mbist mbist_fault_all mbist_fault_one reset

.PHONY: status-sources status-bench-frozen

status-sources:
	@$(STAGE) $(STATUS_SRC)/sources \
	    --inputs $(STATUS_COPIED) $(STATUS_PATCHES) status/status.mk \
	    --outputs $(STATUS_SRC)/rtl/ctu_config.sv $(STATUS_SRC)/tb/ctu_tb.sv \
	        $(foreach run,$(STATUS_CASES),$(STATUS_SRC)/tests/cases/$(run).steps) \
	    -- "rm -rf $(STATUS_SRC)/rtl $(STATUS_SRC)/tb $(STATUS_SRC)/model $(STATUS_SRC)/tests $(STATUS_SRC)/design.json \
	        && mkdir -p $(STATUS_SRC) && cp -r design.json rtl tb model $(STATUS_SRC)/ \
	        && for p in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SRC) < \$$p || exit 1; done \
	        && python3 $(STATUS_SRC)/model/gen_cases.py --out $(STATUS_SRC)/tests/cases $(STATUS_CASES) \
	        > $(STATUS_SRC)/sources.log 2>&1"

# Release 2.1's bench on release 1.1's RTL, which 2.0 shares: it must fail
STATUS_FROZEN_OUT := build/signoff/ctu_status-frozen

status-bench-frozen: status-sources eco-sources
	@mkdir -p $(dir $(STATUS_FROZEN_OUT))
	@signoff run signoff/ctu_status.toml --only design,bench -D rtl=frozen --out $(STATUS_FROZEN_OUT) \
	    > $(STATUS_FROZEN_OUT).log 2>&1; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(STATUS_FROZEN_OUT).log; \
	grep -rh --include="*.log" "^BENCH FAIL" $(STATUS_FROZEN_OUT)/bench | sort -u | head -n 20; \
	grep -q "^PASS  design" $(STATUS_FROZEN_OUT).log && grep -q "^FAIL  bench" $(STATUS_FROZEN_OUT).log \
	    || { echo "FAIL status-bench-frozen: the 2.1 bench did not fail on the 1.1 RTL"; exit 1; }; \
	echo "PASS status-bench-frozen: the 2.1 bench fails on the 1.1 RTL, as it must"

STATUS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("status/design_fixed.json"))["files"]))')
