# Formal checks

FORMAL_BUILD := build/formal
FORMAL_TASKS := func bypass func_cover bypass_cover
FORMAL_BROKEN := $(wildcard tests/cases/formal/broken/*.patch)
FORMAL_MUTANTS := $(wildcard tests/cases/formal/sequencer/*.patch)

.PHONY: formal formal-broken

# prove the inverse store, then show each sequencer mutant equal to the RTL
formal:
	@mkdir -p $(FORMAL_BUILD)
	@for task in $(FORMAL_TASKS); do \
	    echo "formal: inverse store, task $$task"; \
	    sby -f formal/inv_store.sby -d $(FORMAL_BUILD)/inv_store_$$task $$task \
	        > $(FORMAL_BUILD)/inv_store_$$task.log 2>&1; \
	    grep -h "DONE" $(FORMAL_BUILD)/inv_store_$$task.log; \
	    test "$$(cut -d' ' -f1 $(FORMAL_BUILD)/inv_store_$$task/status)" = PASS || exit 1; \
	done
	@test -n "$(FORMAL_MUTANTS)" || { echo "formal: no case in tests/cases/formal/sequencer"; exit 1; }
	@for case in $(FORMAL_MUTANTS); do \
	    name=$$(basename $$case .patch); tree=$(FORMAL_BUILD)/sequencer/$$name; \
	    echo "formal: sequencer mutant $$name"; \
	    rm -rf $$tree && mkdir -p $$tree && cp -r rtl formal $$tree/ \
	    && patch -s -p1 -d $$tree < $$case \
	    && sed 's/^module ctu_sequencer /module ctu_sequencer_mutant /' $$tree/rtl/ctu_sequencer.sv \
	        > $$tree/rtl/ctu_sequencer_mutant.sv \
	    && cp rtl/ctu_sequencer.sv $$tree/rtl/ || exit 1; \
	    (cd $$tree && sby -f formal/sequencer_mutant.sby -d run) > $$tree/sby.log 2>&1; \
	    grep -h "DONE" $$tree/sby.log; \
	    test "$$(cut -d' ' -f1 $$tree/run/status)" = PASS || exit 1; \
	done
	@echo "formal: every proof passed"

# each broken copy of the inverse store must give a counterexample
formal-broken:
	@test -n "$(FORMAL_BROKEN)" || { echo "formal: no case in tests/cases/formal/broken"; exit 1; }
	@for case in $(FORMAL_BROKEN); do \
	    name=$$(basename $$case .patch); tree=$(FORMAL_BUILD)/broken/$$name; \
	    echo "formal: broken copy $$name"; \
	    rm -rf $$tree && mkdir -p $$tree && cp -r rtl formal $$tree/ \
	    && patch -s -p1 -d $$tree < $$case || exit 1; \
	    (cd $$tree && sby -f formal/inv_store.sby -d run func) > $$tree/sby.log 2>&1; \
	    grep -h "failed assertion\|DONE" $$tree/sby.log; \
	    test "$$(cut -d' ' -f1 $$tree/run/status)" = FAIL \
	        || { echo "formal: $$name was not caught"; exit 1; }; \
	done
	@echo "formal: every broken copy failed, as it must"
