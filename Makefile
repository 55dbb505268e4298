# Coastline-CTU implementation flow

include tools/tools.mk

# Checks of the project's own that make signoff runs after the sign-off tool;
# the makefiles included below add their targets
SIGNOFF_CHECKS := formal formal-broken equivalence-points equivalence-points-broken stage-checks check-scripts-fail
SIGNOFF_OUT := build/signoff/ctu
include formal/formal.mk
include formal/points.mk
include scripts/checks.mk

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
export QT_QPA_PLATFORM := offscreen

BUILD := build/ctu
STAGE = python3 scripts/stage.py

DESIGN_JSON := design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LANES := 4

# Functional and MBIST clock period in ps, which the mode constraints read
PERIOD_PS := 1000
export CLK_PERIOD_PS = $(PERIOD_PS)
SDC := constraints/ctu_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SETUP := flow/setup.tcl flow/rc.tcl flow/layers.tcl

DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*
PLACE_DENSITY := 0.6
ROUTABILITY_TARGET := 0.9
SCAN_CHAINS := 32
SCAN_CHAIN_LIMIT := 500

# Modes, each with its own SDC, timed together at the slow and fast corners
# from the clock tree on
MODES := func scan_shift mbist
MODE_SDCS := $(foreach mode,$(MODES),$(mode) constraints/ctu_$(mode).sdc)
CORNER_SETUP := flow/corners.tcl flow/modes.tcl flow/rc.tcl flow/layers.tcl

.PHONY: all synth floorplan grid scan global_place stitch stage_check stage-checks place picture timing \
        cts global_route route eco final gds final_picture handoff signoff check-floorplan equivalence early lanes clean ci \
        trial_route port_eco

all: place picture timing

# The included makefiles define targets first, so name the default
.DEFAULT_GOAL := all

# Synthesis

synth:
	@$(STAGE) $(BUILD)/synth/synth \
	    --inputs design.json $(RTL) tools/synth.tcl $(SDC_FILES) \
	    --outputs $(BUILD)/synth/ctu.v \
	    -- "env SYNTH_TOP=ctu SYNTH_LANES=$(LANES) SYNTH_FILES='$(RTL)' SYNTH_OUT=$(BUILD)/synth \
	        SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1"

# Synthesis at each lane count, with cell counts by unit

LANE_COUNTS := 4 5 6

lanes:
	@for lanes in $(LANE_COUNTS); do \
	    $(STAGE) $(BUILD)/lanes/$$lanes/synth \
	        --inputs design.json $(RTL) tools/synth.tcl $(SDC_FILES) \
	        --outputs $(BUILD)/lanes/$$lanes/ctu.v \
	        -- "env SYNTH_TOP=ctu SYNTH_LANES=$$lanes SYNTH_FILES='$(RTL)' SYNTH_OUT=$(BUILD)/lanes/$$lanes \
	            SYNTH_SDC=$(SDC) THREADS=$(THREADS) $(SYNTH_RUN) > $(BUILD)/lanes/$$lanes/synth.log 2>&1" \
	    || exit 1; \
	done
	@python3 scripts/unit_counts.py $(foreach lanes,$(LANE_COUNTS),$(lanes):$(BUILD)/lanes/$(lanes)/ctu.v) \
	    --rtl $(RTL) | tee $(BUILD)/lanes/counts.rst

# Floorplan: the core is sized twice, the second time with the taps of the first

FP := $(BUILD)/floorplan
FLOORPLAN_ENV := env NETLIST=$(BUILD)/synth/ctu.v STAGE_DIR=$(FP) \
    DIE_TCL=$(FP)/die.tcl MACROS_TCL=$(FP)/macros.tcl PINS_TCL=$(FP)/pins.tcl
# A part that takes another's outline sets CORE_SIZE to that core's width and
# height in um; empty, the core is sized from the netlist
CORE_SIZE :=
# A part with a macro arrangement and slot of its own names its file here;
# empty, release 1.0's rows are taken and the stage's command is unchanged
ARRANGEMENT :=
SIZE_CORE = python3 flow/floorplan.py $(FP)/design.tsv \
    --die-tcl $(FP)/die.tcl --macros-tcl $(FP)/macros.tcl --json $(FP)/floorplan.json \
    $(if $(CORE_SIZE),--core $(CORE_SIZE))$(if $(ARRANGEMENT), --arrangement $(ARRANGEMENT))
PLACE_PINS := python3 flow/pins.py $(FP)/design.tsv $(FP)/floorplan.json --tcl $(FP)/pins.tcl

floorplan: synth
	@$(STAGE) $(FP)/floorplan \
	    --inputs $(BUILD)/synth/ctu.v $(SETUP) flow/floorplan_query.tcl \
	        flow/floorplan.py flow/pins.py flow/floorplan.tcl$(if $(ARRANGEMENT), $(ARRANGEMENT)) \
	    --outputs $(FP)/ctu.odb $(FP)/ctu.def $(FP)/floorplan.json \
	    -- "env NETLIST=$(BUILD)/synth/ctu.v QUERY_OUT=$(FP)/design.tsv \
	            $(PNR) flow/floorplan_query.tcl > $(FP)/query.log 2>&1 \
	        && $(SIZE_CORE) && $(PLACE_PINS) \
	        && $(FLOORPLAN_ENV) $(PNR) flow/floorplan.tcl > $(FP)/first_pass.log 2>&1 \
	        && $(SIZE_CORE) --tap-area \$$(cat $(FP)/tap_area.txt) && $(PLACE_PINS) \
	        && $(FLOORPLAN_ENV) $(PNR) flow/floorplan.tcl > $(FP)/floorplan.log 2>&1"

# Power grid

grid: floorplan
	@$(STAGE) $(BUILD)/grid/grid \
	    --inputs $(FP)/ctu.odb $(SETUP) flow/grid.tcl \
	    --outputs $(BUILD)/grid/ctu.odb $(BUILD)/grid/ctu.def \
	    -- "env INPUT_DB=$(FP)/ctu.odb STAGE_DIR=$(BUILD)/grid \
	        $(PNR) flow/grid.tcl > $(BUILD)/grid/grid.log 2>&1"

# Scan flops in place of the plain ones

scan: grid
	@$(STAGE) $(BUILD)/scan/scan \
	    --inputs $(BUILD)/grid/ctu.odb $(SETUP) flow/scan_swap.tcl \
	    --outputs $(BUILD)/scan/ctu.odb $(BUILD)/scan/ctu.def \
	    -- "env INPUT_DB=$(BUILD)/grid/ctu.odb STAGE_DIR=$(BUILD)/scan \
	        $(PNR) flow/scan_swap.tcl > $(BUILD)/scan/scan.log 2>&1"

# Global placement, with each collar held in its macro's pin channel and
# COLLAR_REACH um into the middle band

COLLAR_REACH := 12
COLLAR_MARGIN := 2
# Units that a floorplan holds in a box of their own during global
# placement, as "prefix x0 y0 x1 y1" in um separated by ';'. Left empty, as
# in releases 1.0 to 3.1, the stage's command is unchanged.
UNIT_REGIONS :=

global_place: scan
	@$(STAGE) $(BUILD)/global_place/global_place \
	    --inputs $(BUILD)/scan/ctu.odb $(SETUP) $(SDC_FILES) flow/global_place.tcl \
	    --outputs $(BUILD)/global_place/ctu.odb $(BUILD)/global_place/ctu.def \
	    -- "env INPUT_DB=$(BUILD)/scan/ctu.odb STAGE_DIR=$(BUILD)/global_place SDC=$(SDC) \
	        DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY=$(PLACE_DENSITY) ROUTABILITY_TARGET=$(ROUTABILITY_TARGET) \
	        COLLAR_REACH=$(COLLAR_REACH) COLLAR_MARGIN=$(COLLAR_MARGIN)$(if $(UNIT_REGIONS), UNIT_REGIONS='$(UNIT_REGIONS)') \
	        $(PNR) flow/global_place.tcl > $(BUILD)/global_place/global_place.log 2>&1"

# Scan chains by place

stitch: global_place
	@$(STAGE) $(BUILD)/stitch/stitch \
	    --inputs $(BUILD)/global_place/ctu.odb $(SETUP) flow/scan_stitch.tcl \
	    --outputs $(BUILD)/stitch/ctu.odb $(BUILD)/stitch/ctu.def $(BUILD)/stitch/chains.tsv \
	    -- "env INPUT_DB=$(BUILD)/global_place/ctu.odb STAGE_DIR=$(BUILD)/stitch \
	        SCAN_CHAINS=$(SCAN_CHAINS) SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) \
	        CHAIN_REPORT=$(BUILD)/stitch/chains.tsv \
	        $(PNR) flow/scan_stitch.tcl > $(BUILD)/stitch/stitch.log 2>&1"

# Constraints of every mode, macros and supplies after global placement

stage_check: stitch
	@$(STAGE) $(BUILD)/stitch/check \
	    --inputs $(BUILD)/stitch/ctu.odb flow/setup.tcl $(SDC_FILES) flow/check_stage.tcl \
	    --outputs $(BUILD)/stitch/check.rpt \
	    -- "env INPUT_DB=$(BUILD)/stitch/ctu.odb MODE_SDCS='$(MODE_SDCS)' CHECK_REPORT=$(BUILD)/stitch/check.rpt \
	        $(PNR) flow/check_stage.tcl > $(BUILD)/stitch/check.log 2>&1"

# The stage check on the good database, then on each bad case, all of which
# it must fail

stage-checks: stage_check
	@python3 flow/stage_cases.py tests/cases/stage/*.json \
	    --def $(BUILD)/stitch/ctu.def --db $(BUILD)/stitch/ctu.odb --modes "$(MODE_SDCS)" \
	    --folder $(BUILD)/stage_cases --command "$(PNR) flow/check_stage.tcl"

# Port buffers, repair and detailed placement

# Spare cell groups and their table, as flow/spares.tcl reads them. Left
# empty, as in the releases, the stage and its command are unchanged. The
# empty value is set here so that a SPARE_GROUPS in the shell's environment
# cannot reach a release build.
SPARE_GROUPS :=

place: stage_check
	@$(STAGE) $(BUILD)/place/place \
	    --inputs $(BUILD)/stitch/ctu.odb $(SETUP) $(SDC_FILES) flow/detail_place.tcl$(if $(SPARE_GROUPS), flow/spares.tcl) \
	    --outputs $(BUILD)/place/ctu.odb $(BUILD)/place/ctu.def $(BUILD)/place/ctu.v$(if $(SPARE_GROUPS), $(BUILD)/place/spares.tsv) \
	    -- "env INPUT_DB=$(BUILD)/stitch/ctu.odb STAGE_DIR=$(BUILD)/place SDC=$(SDC) \
	        DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY=$(PLACE_DENSITY) ROUTABILITY_TARGET=$(ROUTABILITY_TARGET)$(if $(SPARE_GROUPS), SPARE_GROUPS='$(SPARE_GROUPS)') \
	        $(PNR) flow/detail_place.tcl > $(BUILD)/place/place.log 2>&1"

# Clock tree with the macros on a tree of their own, then repair in every
# mode at both corners

CLOCK_SLEW := 50
CLOCK_SKEW := 40
MACRO_CLOCK_LEAD := 100
MACRO_CLOCK_SKEW := 20
CLOCK_DELAY_CELL := BUFx2_ASAP7_75t_SL
# Instance names of the macros' own clock gates, which the macro tree then
# ends at. Left empty, as in releases 1.0 to 2.1, the stage and its command
# are unchanged.
MACRO_CLOCK_GATES :=
SELECT_REGISTERS := u_mbist*sel*
SETUP_MARGIN := 10
HOLD_MARGIN := 15
SLEW_MARGIN := 10
# Setup uncertainty in ps on the macro clock pins in func, for the setup
# repair of the tree and global route stages only. Left empty, as in releases
# 1.0 to 3.0, the stages and their commands are unchanged.
MACRO_REPAIR_UNCERTAINTY :=
MACRO_REPAIR_INPUTS = $(if $(MACRO_REPAIR_UNCERTAINTY), flow/macro_margin.tcl)
REPAIR_ENV = DONT_USE_CELLS='$(DONT_USE_CELLS)' MODE_SDCS='$(MODE_SDCS)' \
    SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SLEW_MARGIN=$(SLEW_MARGIN)$(if $(MACRO_REPAIR_UNCERTAINTY), \
    MACRO_REPAIR_UNCERTAINTY=$(MACRO_REPAIR_UNCERTAINTY))

cts: place
	@$(STAGE) $(BUILD)/cts/cts \
	    --inputs $(BUILD)/place/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/fanout.tcl flow/cts.tcl $(PNR_HOOKS)$(if $(MACRO_CLOCK_GATES), flow/macro_gates.tcl)$(MACRO_REPAIR_INPUTS) \
	    --outputs $(BUILD)/cts/ctu.odb $(BUILD)/cts/ctu.def \
	    -- "env INPUT_DB=$(BUILD)/place/ctu.odb STAGE_DIR=$(BUILD)/cts $(REPAIR_ENV) \
	        CLOCK_SLEW=$(CLOCK_SLEW) CLOCK_SKEW=$(CLOCK_SKEW) MACRO_CLOCK_LEAD=$(MACRO_CLOCK_LEAD) \
	        MACRO_CLOCK_SKEW=$(MACRO_CLOCK_SKEW) CLOCK_DELAY_CELL=$(CLOCK_DELAY_CELL) \
	        SELECT_REGISTERS='$(SELECT_REGISTERS)'$(if $(MACRO_CLOCK_GATES), MACRO_CLOCK_GATES='$(MACRO_CLOCK_GATES)') \
	        $(PNR) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1"

# Global routing on M2 to M7, which must end with no overflow, then repair
# on the routes

global_route: cts
	@$(STAGE) $(BUILD)/global_route/global_route \
	    --inputs $(BUILD)/cts/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/global_route.tcl $(PNR_HOOKS)$(MACRO_REPAIR_INPUTS) \
	    --outputs $(BUILD)/global_route/ctu.odb $(BUILD)/global_route/route.guide \
	    -- "env INPUT_DB=$(BUILD)/cts/ctu.odb STAGE_DIR=$(BUILD)/global_route $(REPAIR_ENV) \
	        $(PNR) flow/global_route.tcl > $(BUILD)/global_route/global_route.log 2>&1"

# Detailed routing and fill

FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

route: global_route
	@$(STAGE) $(BUILD)/route/route \
	    --inputs $(BUILD)/global_route/ctu.odb $(BUILD)/global_route/route.guide $(CORNER_SETUP) $(SDC_FILES) \
	        flow/route.tcl \
	    --outputs $(BUILD)/route/ctu.odb $(BUILD)/route/ctu.def \
	    -- "env INPUT_DB=$(BUILD)/global_route/ctu.odb GUIDES=$(BUILD)/global_route/route.guide \
	        STAGE_DIR=$(BUILD)/route DONT_USE_CELLS='$(DONT_USE_CELLS)' MODE_SDCS='$(MODE_SDCS)' \
	        FILL_CELLS='$(FILL_CELLS)' \
	        $(PNR) flow/route.tcl > $(BUILD)/route/route.log 2>&1"

# Repair on extracted wires of the routed layout: setup, hold, slew and
# capacitance

ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 10

eco: route
	@$(STAGE) $(BUILD)/eco/eco \
	    --inputs $(BUILD)/route/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/eco.tcl $(PNR_HOOKS) \
	    --outputs $(BUILD)/eco/ctu.odb $(BUILD)/eco/ctu.def \
	    -- "env INPUT_DB=$(BUILD)/route/ctu.odb STAGE_DIR=$(BUILD)/eco \
	        DONT_USE_CELLS='$(DONT_USE_CELLS)' MODE_SDCS='$(MODE_SDCS)' FILL_CELLS='$(FILL_CELLS)' \
	        ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(SLEW_MARGIN) \
	        $(PNR) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1"

# A stronger buffer for each output port buffer over the slew limit, on the
# routed layout, where a part asks for it; left empty, as in releases 1.0 to
# 3.1, the final stage takes the repair's layout and its command is unchanged

PORT_ECO :=
PORT_SLEW_LIMIT := 320
PORT_BUFFER_STRONG := BUFx4_ASAP7_75t_R

port_eco: eco
	@$(STAGE) $(BUILD)/port_eco/port_eco \
	    --inputs $(BUILD)/eco/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/port_eco.tcl $(PNR_HOOKS) $(ECO_HOOKS) \
	    --outputs $(BUILD)/port_eco/ctu.odb $(BUILD)/port_eco/ctu.def \
	    -- "env INPUT_DB=$(BUILD)/eco/ctu.odb STAGE_DIR=$(BUILD)/port_eco MODE_SDCS='$(MODE_SDCS)' \
	        PORT_SLEW_LIMIT=$(PORT_SLEW_LIMIT) SLEW_MARGIN=$(SLEW_MARGIN) PORT_BUFFER_STRONG=$(PORT_BUFFER_STRONG) \
	        FILL_CELLS='$(FILL_CELLS)' \
	        $(PNR) flow/port_eco.tcl > $(BUILD)/port_eco/port_eco.log 2>&1"

# Final database, the GDS merged from it, the reservation check and the
# picture

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL := $(BUILD)/final

FINAL_INPUT = $(if $(PORT_ECO),port_eco,eco)

final: $(FINAL_INPUT)
	@$(STAGE) $(FINAL)/final \
	    --inputs $(BUILD)/$(FINAL_INPUT)/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/final.tcl $(PNR_HOOKS) \
	    --outputs $(FINAL)/ctu.odb $(FINAL)/ctu.def $(FINAL)/ctu.v $(FINAL)/timing.rpt \
	    -- "env INPUT_DB=$(BUILD)/$(FINAL_INPUT)/ctu.odb STAGE_DIR=$(FINAL) MODE_SDCS='$(MODE_SDCS)' \
	        TIMING_REPORT=$(FINAL)/timing.rpt \
	        $(PNR) flow/final.tcl > $(FINAL)/final.log 2>&1"

gds: final
	@$(STAGE) $(FINAL)/gds \
	    --inputs $(FINAL)/ctu.def flow/gds.py flow/check_reservation.py \
	    --outputs $(FINAL)/ctu.gds $(FINAL)/reservation.rpt \
	    -- "python3 flow/gds.py $(FINAL)/ctu.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	            --lef $(PLATFORM_LEFS) --gds $(PLATFORM_GDS) --out $(FINAL)/ctu.gds > $(FINAL)/gds.log 2>&1 \
	        && python3 flow/check_reservation.py $(FINAL)/ctu.gds --report $(FINAL)/reservation.rpt \
	            >> $(FINAL)/gds.log 2>&1"

# Reduce the viewer's full-colour picture to 16 colours to keep the copy in
# doc/ under 1 MB

final_picture: final
	@$(STAGE) $(FINAL)/picture \
	    --inputs $(FINAL)/ctu.def flow/picture.tcl flow/picture_palette.py \
	    --outputs $(FINAL)/ctu_final.png \
	    -- "env DEF=$(FINAL)/ctu.def IMAGE=$(FINAL)/ctu_final_rgb.png \
	        $(VIEWER) flow/picture.tcl > $(FINAL)/picture.log 2>&1 \
	        && python3 flow/picture_palette.py $(FINAL)/ctu_final_rgb.png --def $(FINAL)/ctu.def \
	            --colours 16 --limit 1000000 --out $(FINAL)/ctu_final.png >> $(FINAL)/picture.log 2>&1 \
	        && rm $(FINAL)/ctu_final_rgb.png"

include eco/eco.mk
include grade/grade.mk
include status/status.mk
include lp/errata.mk
include status/grade_status.mk
include status/ctu_status.mk
include lp/lp.mk
include lp/grade_lp.mk
include compact/compact.mk
include order/order.mk
include flow/handoff.mk
include flow/paths.mk
include flow/picture.mk
include doc/doc.mk

# Sign-off of release 1.0's layout built from scratch, with the project's own
# checks, then those of release 1.1's ECO, the 1.1 GHz grade, release 2.1's two
# ECOs, releases 3.0, 3.1 and 4.0 and the three ECOs of release 4.1, each with
# its own; every one runs, and any that fails fails the target

signoff: gds final_picture eco-gds eco-picture
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@echo "sign-off: signoff run signoff/ctu.toml, log in $(SIGNOFF_OUT).log"
	@status=0; \
	signoff run signoff/ctu.toml --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 || status=1; \
	grep -E "^(FAIL|SIGNOFF)" $(SIGNOFF_OUT).log; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "sign-off: make $$check"; \
	    $(MAKE) --no-print-directory $$check || { echo "sign-off: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory status-signoff || status=1; \
	$(MAKE) --no-print-directory grade-status-signoff || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory grade-lp-signoff || status=1; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory order-bench-frozen || status=1; \
	$(MAKE) --no-print-directory lp-order-signoff || status=1; \
	$(MAKE) --no-print-directory grade-lp-order-signoff || status=1; \
	$(MAKE) --no-print-directory compact-order-signoff || status=1; \
	exit $$status

picture: place
	@$(STAGE) $(BUILD)/place/picture \
	    --inputs $(BUILD)/place/ctu.def flow/picture.tcl \
	    --outputs $(BUILD)/place/ctu_place.png \
	    -- "env DEF=$(BUILD)/place/ctu.def IMAGE=$(BUILD)/place/ctu_place.png \
	        $(VIEWER) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1"

timing: place
	@$(STAGE) $(BUILD)/place/timing \
	    --inputs $(BUILD)/place/ctu.odb $(SETUP) $(SDC_FILES) flow/report_timing.tcl \
	    --outputs $(BUILD)/place/timing_func.rpt \
	    -- "env INPUT_DB=$(BUILD)/place/ctu.odb SDC=$(SDC) TIMING_REPORT=$(BUILD)/place/timing_func.rpt \
	        $(PNR) flow/report_timing.tcl > $(BUILD)/place/timing.log 2>&1"
	@head -3 $(BUILD)/place/timing_func.rpt

# Trial global route of the placement, before the clock tree and repair, for
# judging a floorplan's routing supply; its map is drawn on the floorplan

trial_route: place
	@$(STAGE) $(BUILD)/trial_route/trial_route \
	    --inputs $(BUILD)/place/ctu.odb $(SETUP) flow/trial_route.tcl $(PNR_HOOKS) flow/congestion_map.py \
	    --outputs $(BUILD)/trial_route/summary.txt $(BUILD)/trial_route/congestion.rpt $(BUILD)/trial_route/congestion.png \
	    -- "env INPUT_DB=$(BUILD)/place/ctu.odb STAGE_DIR=$(BUILD)/trial_route \
	            $(PNR) flow/trial_route.tcl > $(BUILD)/trial_route/trial_route.log 2>&1 \
	        && python3 flow/congestion_map.py $(BUILD)/place/ctu.def --floorplan $(FP)/floorplan.json \
	            --report $(BUILD)/trial_route/congestion.rpt --out $(BUILD)/trial_route/congestion.png \
	            > $(BUILD)/trial_route/map.log 2>&1"
	@cat $(BUILD)/trial_route/summary.txt $(BUILD)/trial_route/map.log

# Floorplan and scan targets, and a spoiled copy that must fail them

CHECK_ARGS := --def $(BUILD)/place/ctu.def --scan-def $(BUILD)/scan/ctu.def \
    --floorplan $(FP)/floorplan.json --chains $(BUILD)/stitch/chains.tsv --layers flow/layers.tcl

# Bad inputs, each of which the check must fail; a part with an arrangement of
# its own adds the cases of its own figures
FLOORPLAN_CASES = tests/cases/floorplan$(if $(ARRANGEMENT), tests/cases/floorplan_arrangement)

check-floorplan: place
	@python3 scripts/check_floorplan.py $(CHECK_ARGS)
	@for folder in $(FLOORPLAN_CASES); do \
	    test -n "$$(ls $$folder/*.json 2>/dev/null)" || { echo "no test case in $$folder"; exit 1; }; \
	done
	@for case in $(foreach folder,$(FLOORPLAN_CASES),$(folder)/*.json); do \
	    python3 scripts/check_floorplan.py $(CHECK_ARGS) --case $$case || exit 1; \
	done

# Equivalence of the scan-stitched netlist with the RTL, scan_en held at 0

equivalence: place
	@$(STAGE) $(BUILD)/equivalence/equivalence \
	    --inputs $(BUILD)/place/ctu.v $(RTL) $(EQUIV_SCRIPT) \
	    --outputs $(BUILD)/equivalence/report.json \
	    -- "$(EQUIV_JOB) --folder $(BUILD)/equivalence --netlist $(BUILD)/place/ctu.v \
	            --stages $(BUILD)/synth/stages --lanes $(LANES) $(RTL) > $(BUILD)/equivalence/job.log 2>&1 \
	        && cd \$$(realpath $(BUILD)/equivalence) && $(EQUIV_RUN) job.yaml > run.log 2>&1"

# Sign-off's early checks on the placed design: constraints, exceptions and taps

early: place
	signoff run signoff/ctu.toml --early $(BUILD)/place/ctu.def --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

# Landing checks, as .ci/run calls them

ci:
	@bash scripts/ci_steps.sh
