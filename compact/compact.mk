# Release 4.0: the compact part, release 3.0 on a new floorplan
#
# Release 4.0 is release 3.0's RTL and bench, from release 3.0's patched copy
# of the sources (lp-sources), laid out at 1.0 GHz on a floorplan of its own
# in the SoC's smaller slot: the outline comes from the slot, the macros
# stand as the arrangement file puts them, and pins, grid and clock tree are
# rebuilt for them. Its design description names release 3.0's files at
# 1.0 ns, and its stages run into a build folder of their own.

COMPACT_BUILD := build/ctu_compact
COMPACT_ARRANGEMENT := compact/arrangements/d_opening_by_columns.json
# Every candidate arrangement, whose crossing counts the record gives
COMPACT_CANDIDATES := $(sort $(wildcard compact/arrangements/*.json))
# The memory BIST controller in a 12 um box in the middle of the band, since
# its collar select drives all 20 collars: left free on the first layout, it
# joined the ingress at the west edge, and the select's tree missed mbist by
# 41 ps at the far inverse banks after the routed repair (run record, section
# Floorplan)
COMPACT_UNIT_REGIONS := u_mbist 144 104 156 116
# The port ECO gives a stronger buffer to each output port buffer over the
# slew limit less the margin: two output registers of the streamer stand
# 160 um from their pins, and their BUFx2 drove 328 and 338 ps at sign-off
# against 320 ps (run record, section Sign-off).
# A placement density of 0.55 instead of 0.6 spreads the cells further into
# the pin channels and the opening, and leaves the band's horizontal tracks to
# the buses that cross it: the global route ends with 16 edges over the
# adjusted capacity instead of 32, with 120.5 ps into the macros after the
# tree instead of 102.8 ps (run record, section Global routing)
COMPACT_VARS := BUILD=$(COMPACT_BUILD) DESIGN_JSON=compact/design_compact.json PERIOD_PS=1000 \
    ARRANGEMENT=$(COMPACT_ARRANGEMENT) MACRO_CLOCK_LEAD=50 SPARE_GROUPS="11x4 6" \
    MACRO_CLOCK_GATES="*.u_macro_gate.u_icg" UNIT_REGIONS="$(COMPACT_UNIT_REGIONS)" PLACE_DENSITY=0.55 PORT_ECO=1

.PHONY: compact-floorplan compact-crossings compact-crossings-fail compact-trial-route compact-trial-candidates compact-place compact-cts compact-global-route \
        compact-gds compact-picture compact-floorplan-picture compact-handoff compact-check-views \
        compact-check-views-fail compact-signoff compact-paths compact-early compact-gate-timing \
        compact-clock-latency compact-ir-wide compact-stage-macro-paths compact-macro-paths-mbist \
        compact-check-floorplan compact-pins

compact-floorplan: lp-sources
	@$(MAKE) --no-print-directory floorplan $(COMPACT_VARS)

# Wires across each vertical cut of the middle band for every candidate
# arrangement, each laid on the compact outline from the netlist's query, and
# release 1.0's own floorplan beside them; the chosen one must pass the gate

COMPACT_CROSSINGS := $(COMPACT_BUILD)/crossings

compact-crossings: compact-floorplan
	@mkdir -p $(COMPACT_CROSSINGS)
	@for candidate in $(COMPACT_CANDIDATES); do \
	    name=$$(basename $$candidate .json); \
	    python3 flow/floorplan.py $(COMPACT_BUILD)/floorplan/design.tsv --arrangement $$candidate \
	        --tap-area $$(cat $(COMPACT_BUILD)/floorplan/tap_area.txt) \
	        --die-tcl $(COMPACT_CROSSINGS)/$$name.die.tcl --macros-tcl $(COMPACT_CROSSINGS)/$$name.macros.tcl \
	        --json $(COMPACT_CROSSINGS)/$$name.json > $(COMPACT_CROSSINGS)/$$name.log || exit 1; \
	done
	@python3 scripts/crossing_count.py \
	    $(foreach candidate,$(COMPACT_CANDIDATES),$(basename $(notdir $(candidate)))=$(COMPACT_CROSSINGS)/$(basename $(notdir $(candidate))).json) \
	    release_1_0=build/ctu/floorplan/floorplan.json \
	    --netlist $(COMPACT_BUILD)/synth/ctu.v --rtl $(RTL) --out $(COMPACT_CROSSINGS)/crossings.rst \
	    --chosen $(basename $(notdir $(COMPACT_ARRANGEMENT)))

# The same count must fail when the chosen arrangement is one over the gate,
# release 1.0's order in the compact slot
compact-crossings-fail: compact-crossings
	@python3 scripts/crossing_count.py a_release_1_order=$(COMPACT_CROSSINGS)/a_release_1_order.json \
	    --netlist $(COMPACT_BUILD)/synth/ctu.v --rtl $(RTL) --out $(COMPACT_CROSSINGS)/bad_case.rst \
	    --chosen a_release_1_order > $(COMPACT_CROSSINGS)/bad_case.log 2>&1; status=$$?; \
	tail -n 1 $(COMPACT_CROSSINGS)/bad_case.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL crossing count" $(COMPACT_CROSSINGS)/bad_case.log; then \
	    echo "PASS compact-crossings-fail: the count fails a chosen arrangement over the gate, as it must"; \
	else echo "FAIL compact-crossings-fail: the count did not fail on an arrangement over the gate"; exit 1; fi

# Trial global route of the first placement, before the clock tree: overflow
# against the adjusted capacity and against the physical tracks, and the map

compact-trial-route: lp-sources
	@$(MAKE) --no-print-directory place $(COMPACT_VARS)
	@$(MAKE) --no-print-directory trial_route $(COMPACT_VARS)

# The same trial for every candidate arrangement, each in a folder of its own,
# at four threads so that it can run beside a layout
COMPACT_TRIALS := $(COMPACT_BUILD)/trials

compact-trial-candidates: lp-sources
	@for candidate in $(COMPACT_CANDIDATES); do \
	    name=$$(basename $$candidate .json); \
	    echo "trial route of candidate $$name"; \
	    $(MAKE) --no-print-directory trial_route $(COMPACT_VARS) THREADS=4 BUILD=$(COMPACT_TRIALS)/$$name \
	        ARRANGEMENT=$$candidate | tail -n +2 | grep -v "up to date" || exit 1; \
	done

# The layout, stage by stage as release 1.0's

compact-place: lp-sources
	@$(MAKE) --no-print-directory place timing $(COMPACT_VARS)

compact-cts: lp-sources
	@$(MAKE) --no-print-directory cts $(COMPACT_VARS)

compact-global-route: lp-sources
	@$(MAKE) --no-print-directory global_route $(COMPACT_VARS)

compact-gds: lp-sources
	@$(MAKE) --no-print-directory gds $(COMPACT_VARS)

# The routed picture and the floorplan picture, also copied for the documents
compact-picture: lp-sources
	@$(MAKE) --no-print-directory final_picture $(COMPACT_VARS)
	@cp $(COMPACT_BUILD)/final/ctu_final.png doc/ctu_compact_final.png

compact-floorplan-picture: lp-sources
	@$(MAKE) --no-print-directory floorplan_picture $(COMPACT_VARS) FLOORPLAN_PICTURE=doc/ctu_compact_floorplan.png

# Hand-off views of the layout, with its spare cells, and their check, made
# from the final layout as compact-gds left it (see lp-handoff)

COMPACT_HANDOFF_VARS := $(COMPACT_VARS) HANDOFF_LAYOUT= HANDOFF_FINAL=$(COMPACT_BUILD)/final \
    HANDOFF=$(COMPACT_BUILD)/handoff HANDOFF_WORK=$(COMPACT_BUILD)/handoff-work HANDOFF_BUILD=$(COMPACT_BUILD) \
    HANDOFF_LAYOUT_STAMPS='$(COMPACT_BUILD)/*/*.stamp.json' HANDOFF_CHAINS=$(COMPACT_BUILD)/stitch/chains.tsv \
    HANDOFF_SPARES=$(COMPACT_BUILD)/place/spares.tsv

compact-handoff:
	@$(MAKE) --no-print-directory handoff $(COMPACT_HANDOFF_VARS)

compact-check-views:
	@$(MAKE) --no-print-directory check-views $(COMPACT_HANDOFF_VARS)

compact-check-views-fail:
	@$(MAKE) --no-print-directory check-views-fail $(COMPACT_HANDOFF_VARS)

# Sign-off of the layout, then the project's own checks on it, with the drop
# at the SoC's wider strap pitch (92 um) last

COMPACT_SIGNOFF_OUT := build/signoff/ctu_compact
COMPACT_CHECK_VARS := $(COMPACT_VARS) CHECK_DEF=$(COMPACT_BUILD)/final/ctu.def \
    CHECK_NETLIST=$(COMPACT_BUILD)/final/ctu.v CHECK_CHAINS=$(COMPACT_BUILD)/stitch/chains.tsv \
    CHECK_DESIGN=compact/design_compact.json SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) CHECKS_BUILD=build/checks-compact \
    SPARES_BUILD=$(COMPACT_BUILD) POINTS_NETLIST=$(COMPACT_BUILD)/final/ctu.v POINTS_DESIGN=$(LP_SRC)/design.json \
    POINTS_BUILD=build/equiv-points-compact MACRO_GATES="*.u_macro_gate.u_icg" MACRO_GATE_COUNT=20
COMPACT_CHECKS := check-scan check-xprop check-macro-paths check-macro-paths-mbist check-vt check-m7 \
    check-floorplan check-spares equivalence-points compact-check-views compact-check-views-fail compact-ir-wide

compact-signoff: compact-gds compact-picture
	@mkdir -p $(dir $(COMPACT_SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu_compact.toml, log in $(COMPACT_SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu_compact.toml --out $(COMPACT_SIGNOFF_OUT) > $(COMPACT_SIGNOFF_OUT).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(COMPACT_SIGNOFF_OUT).log; \
	$(MAKE) --no-print-directory compact-handoff || { echo "sign-off: the hand-off of release 4.0 failed"; status=1; }; \
	for check in $(COMPACT_CHECKS); do \
	    echo "sign-off of release 4.0: make $$check"; \
	    $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_VARS) || { echo "sign-off: $$check failed on release 4.0"; status=1; }; \
	done; \
	exit $$status

# The floorplan check on the compact layout, by itself
compact-check-floorplan:
	@$(MAKE) --no-print-directory check-floorplan $(COMPACT_CHECK_VARS)

# Worst paths of the signed-off layout
compact-paths:
	@$(MAKE) --no-print-directory paths $(COMPACT_VARS) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT)

# Sign-off's early checks on the placed design
compact-early: compact-place
	signoff run signoff/ctu_compact.toml --early $(COMPACT_BUILD)/place/ctu.def --out $(COMPACT_BUILD)/early

# Delay of each macro clock gate and slew at its macro's clock pin, at each
# of sign-off's corners, on the signed-off layout
compact-gate-timing:
	@python3 scripts/macro_gate_timing.py --signoff $(COMPACT_SIGNOFF_OUT) --sdc $(MACRO_SDC) \
	    --gates '*.u_macro_gate.u_icg' --build build/integration-compact

# Clock insertion delay at both corners, with the macros measured at their
# own clock pins behind the gates
compact-clock-latency:
	@$(MAKE) --no-print-directory clock-latency DOC_LAYOUT=$(COMPACT_BUILD)/final DOC_SIGNOFF=$(COMPACT_SIGNOFF_OUT) \
	    DOC_BUILD=build/integration-compact

# Static drop with the SoC's straps every 92 um, which fails over 3% on either rail
compact-ir-wide:
	@$(MAKE) --no-print-directory ir-wide FEED_CONFIG=signoff/ctu_compact.toml FEED_RUN=compact_wide \
	    DOC_BUILD=build/integration-compact

# Macro input and gate enable paths at placement and after the tree (see
# stage-macro-paths)
compact-stage-macro-paths:
	@mkdir -p $(COMPACT_BUILD)/macro_paths
	@$(MAKE) --no-print-directory stage-macro-paths $(COMPACT_VARS)

# Macro input, gate enable and read paths in mbist on the signed-off layout,
# which fail below 0
compact-macro-paths-mbist:
	@$(MAKE) --no-print-directory check-macro-paths-mbist $(COMPACT_CHECK_VARS)

# Pin table of the compact part for the integration notes
compact-pins:
	python3 scripts/pin_table.py $(COMPACT_BUILD)/final/ctu.def --out doc/pins_compact.rst

# The power feed of the compact die: five points on each M9 pin, 46 um apart,
# where the SoC's straps cross it, from the grid stage's supply pins
compact-feed:
	@$(MAKE) --no-print-directory grid $(COMPACT_VARS)
	python3 scripts/feed_points.py $(COMPACT_BUILD)/grid/ctu.def --spacing 46 \
	    --title "Power feed of the compact part's die (291.6 x 219.24 um), release 4.0" \
	    --out signoff/ctu_compact_feed.toml

.PHONY: compact-feed

# Reach of the output ports on the signed-off layout and on the database
# before the port buffer ECO: where each output register stands, what its
# data input reads one and two registers back, the port nets' routed length,
# and the hand-off views' clock-to-output at 2.88 fF outside load beside it.
# It reads the layout and writes tables only.

COMPACT_REACH := $(COMPACT_BUILD)/port_reach

compact-port-reach:
	@mkdir -p $(COMPACT_REACH)
	@for stage in eco final; do \
	    env CORNERS=slow INPUT_DB=$(COMPACT_BUILD)/$$stage/ctu.odb \
	        REACH_OUT=$(COMPACT_REACH)/reach_$$stage.tsv \
	        $(PNR) flow/port_reach.tcl > $(COMPACT_REACH)/reach_$$stage.log 2>&1 \
	        || { echo "port reach on $$stage failed, see $(COMPACT_REACH)/reach_$$stage.log"; exit 1; }; \
	done
	@for corner in slow fast; do \
	    python3 scripts/port_arcs.py --liberty $(COMPACT_BUILD)/handoff/ctu_$$corner.lib \
	        --reach $(COMPACT_REACH)/reach_final.tsv --load 2.88 --match '^out_' \
	        --out $(COMPACT_REACH)/arcs_$$corner.tsv || exit 1; \
	done

.PHONY: compact-port-reach
