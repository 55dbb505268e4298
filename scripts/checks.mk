# Own sign-off checks

include tools/sim.mk

# Keep the including makefile's default goal, since this file is read before its first target
checks_default_goal := $(.DEFAULT_GOAL)

# Final layout by default; CHECK_STAGE=place runs the checks on the placed design
CHECK_STAGE ?= final
CHECK_DEF ?= build/ctu/$(CHECK_STAGE)/ctu.def
CHECK_NETLIST ?= build/ctu/$(CHECK_STAGE)/ctu.v
CHECK_CHAINS ?= build/ctu/stitch/chains.tsv
CHECK_DESIGN ?= design.json
SIGNOFF_OUT ?= build/signoff/ctu
CHECKS_BUILD := build/checks

MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
MACRO_MASTERS := fakeram_256x128 fakeram7_256x32
MACRO_SDC := constraints/ctu_func.sdc
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Sign-off times only a routed layout, so the placed design is timed from its placement
MACRO_TIMING = $(if $(filter place,$(CHECK_STAGE)),--placed $(CHECK_DEF),--signoff $(SIGNOFF_OUT))
M7_STAGE = $(if $(filter place,$(CHECK_STAGE)),--unrouted)

SIGNOFF_CHECKS += check-scan check-xprop check-macro-paths check-vt check-m7 check-floorplan

.PHONY: check-scan check-xprop check-macro-paths check-macro-paths-mbist check-vt check-m7 check-spares check-scripts-fail

# Commands of each check, less the inputs that a test case gives

SCAN_CHECK = python3 scripts/check_scan.py --platform $(PLATFORM_DIR) --macro-models $(MACRO_MODELS) \
    --simulator '$(SIM_RUN)' --chain-limit $(SCAN_CHAIN_LIMIT)
XPROP_CHECK = python3 scripts/check_xprop.py --platform $(PLATFORM_DIR) --macro-models $(MACRO_MODELS) \
    --simulator '$(SIM_RUN)'
MACRO_PATHS_CHECK = python3 scripts/check_macro_paths.py --sdc $(MACRO_SDC)
VT_CHECK = python3 scripts/check_vt.py --macros $(MACRO_MASTERS)
M7_CHECK = python3 scripts/check_m7.py --lef $(TECH_LEF)
SPARES_CHECK = python3 scripts/check_spares.py --platform $(PLATFORM_DIR)

check-scan:
	@$(SCAN_CHECK) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --chain-count $(SCAN_CHAINS) \
	    --build $(CHECKS_BUILD)/scan

check-xprop:
	@$(XPROP_CHECK) --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) --build $(CHECKS_BUILD)/xprop

# A layout whose macros have clock gates names them, and their paths into ENA
# are judged as macro inputs, for example MACRO_GATES='*.u_macro_gate.u_icg'
# with MACRO_GATE_COUNT=20
MACRO_GATES :=
MACRO_GATE_COUNT :=
MACRO_GATE_OPTIONS = $(if $(MACRO_GATES), --gates '$(MACRO_GATES)' --gate-count $(MACRO_GATE_COUNT))

check-macro-paths:
	@$(MACRO_PATHS_CHECK) $(MACRO_TIMING)$(MACRO_GATE_OPTIONS) --build $(CHECKS_BUILD)/macro_paths

# The same paths in mbist on the signed-off layout, which must meet the clock
# (margin 0): macro inputs, gate enables and read paths at SS
MBIST_MACRO_PATHS_CHECK = python3 scripts/check_macro_paths.py --sdc constraints/ctu_mbist.sdc --mode mbist --margin 0

check-macro-paths-mbist:
	@$(MBIST_MACRO_PATHS_CHECK) --signoff $(SIGNOFF_OUT)$(MACRO_GATE_OPTIONS) --build $(CHECKS_BUILD)/macro_paths_mbist

check-vt:
	@$(VT_CHECK) --netlist $(CHECK_NETLIST)

check-m7:
	@$(M7_CHECK) --def $(CHECK_DEF) $(M7_STAGE)

# Spare cells of the 1.1 GHz grade, which the releases lack. The minimums are
# the groups that the grade's SPARE_GROUPS of 11x4 6 places: 44 in the middle
# band and 6 along each edge, each with two NAND, NOR and inverters and one
# AOI, OAI and AO22 as the mux.
SPARES_BUILD ?= build/ctu_1g1
SPARES_DEF ?= $(SPARES_BUILD)/$(CHECK_STAGE)/ctu.def
SPARES_MINIMUMS := --kind nand=112 nor=112 inv=112 aoi=56 oai=56 mux=56 --region middle=44 west=6 east=6

# A layout whose metal-only ECO used spares names them in SPARES_USED
SPARES_USED :=

check-spares:
	@$(SPARES_CHECK) --def $(SPARES_DEF) --table $(SPARES_BUILD)/place/spares.tsv \
	    --floorplan $(SPARES_BUILD)/floorplan/floorplan.json $(SPARES_MINIMUMS)$(if $(SPARES_USED), --used $(SPARES_USED))

# Wires of a metal-only ECO: only the nets whose pins it changed may have other
# wires than its start
WIRES_CHECK = python3 scripts/compare_wires.py
WIRES_START :=
WIRES_ALLOWED :=

.PHONY: check-wires

check-wires:
	@$(WIRES_CHECK) $(WIRES_START) $(CHECK_DEF) --allowed $(WIRES_ALLOWED)

# Each check on its bad inputs in tests/cases, where it must fail

CASE_CHECKS := scan xprop macro-paths vt m7 spares wires
CASE_COMMAND_scan = $(SCAN_CHECK)
CASE_COMMAND_xprop = $(XPROP_CHECK)
CASE_COMMAND_macro-paths = $(MACRO_PATHS_CHECK)
CASE_COMMAND_vt = $(VT_CHECK)
CASE_COMMAND_m7 = $(M7_CHECK)
CASE_COMMAND_spares = $(SPARES_CHECK)
CASE_COMMAND_wires = $(WIRES_CHECK)

check-scripts-fail:
	@missed=""; \
	$(foreach check,$(CASE_CHECKS),python3 scripts/check_cases.py tests/cases/$(check) \
	    $(CHECKS_BUILD)/cases/$(check) -- $(CASE_COMMAND_$(check)) || missed="$$missed $(check)"; ) \
	if [ -n "$$missed" ]; then echo "FAIL check-scripts-fail: not failed as they should:$$missed"; exit 1; fi; \
	echo "PASS check-scripts-fail: every check failed on each of its bad inputs"

.DEFAULT_GOAL := $(checks_default_goal)
