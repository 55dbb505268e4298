# Register next-state proofs

POINTS_BUILD := build/equiv-points
POINTS_NETLIST ?= build/ctu/final/ctu.v
POINTS_DESIGN ?= design.json
POINTS_REGISTERS := u_solver.sum1[1][1] u_solver.sum1[2][1]
POINTS_BROKEN_NETLISTS := $(wildcard tests/cases/equivalence/*.json)
POINTS_BROKEN_RTL := $(wildcard tests/cases/equivalence/*.patch)

# Sign-off compares with both test inputs low, and so does this proof
PROVE_POINTS = python3 scripts/prove_points.py --netlist $(POINTS_NETLIST) \
    --design $(POINTS_DESIGN) $(if $(PLATFORM_DIR),--platform $(PLATFORM_DIR)) --parameter LANES=$(or $(LANES),4) \
    --constant scan_en=0 --constant test_mode=0 $(foreach register,$(POINTS_REGISTERS),--point '$(register)')

.PHONY: equivalence-points equivalence-points-broken

# prove each register's next state in the netlist equal to the RTL's
equivalence-points:
	@test -f $(POINTS_NETLIST) || { echo "equivalence points: no netlist $(POINTS_NETLIST)"; exit 1; }
	@$(PROVE_POINTS) --folder $(POINTS_BUILD)/proof

# each broken copy of the netlist or of the RTL must give a difference
equivalence-points-broken:
	@test -f $(POINTS_NETLIST) || { echo "equivalence points: no netlist $(POINTS_NETLIST)"; exit 1; }
	@test -n "$(POINTS_BROKEN_NETLISTS)" -a -n "$(POINTS_BROKEN_RTL)" \
	    || { echo "equivalence points: no case in tests/cases/equivalence"; exit 1; }
	@mkdir -p $(POINTS_BUILD)/broken
	@for case in $(POINTS_BROKEN_NETLISTS); do \
	    name=$$(basename $$case .json); \
	    echo "equivalence points: broken netlist $$name"; \
	    $(PROVE_POINTS) --mutate $$case --folder $(POINTS_BUILD)/broken/$$name \
	        > $(POINTS_BUILD)/broken/$$name.log 2>&1; status=$$?; \
	    grep -h "DIFFERS\|error\|verdict" $(POINTS_BUILD)/broken/$$name.log; \
	    test $$status = 1 || { echo "equivalence points: $$name was not caught"; exit 1; }; \
	done
	@for case in $(POINTS_BROKEN_RTL); do \
	    name=$$(basename $$case .patch); tree=$(POINTS_BUILD)/broken/$$name/tree; \
	    echo "equivalence points: broken RTL $$name"; \
	    rm -rf $$tree && mkdir -p $$tree && cp -r rtl design.json $$tree/ \
	    && patch -s -p1 -d $$tree < $$case || exit 1; \
	    $(PROVE_POINTS) --design $$tree/design.json --folder $(POINTS_BUILD)/broken/$$name \
	        > $(POINTS_BUILD)/broken/$$name.log 2>&1; status=$$?; \
	    grep -h "DIFFERS\|error\|verdict" $(POINTS_BUILD)/broken/$$name.log; \
	    test $$status = 1 || { echo "equivalence points: $$name was not caught"; exit 1; }; \
	done
	@echo "equivalence points: every broken copy differs, as it must"
