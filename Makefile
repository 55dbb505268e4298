# Coastline-CTU implementation flow

include tools/tools.mk
include scripts/checks.mk

export PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export QT_QPA_PLATFORM := offscreen

BUILD := build/ctu
STAGE = python3 scripts/stage.py

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES := 4
SDC := constraints/ctu_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SETUP := flow/setup.tcl flow/rc.tcl flow/layers.tcl

DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*
PLACE_DENSITY := 0.6
SCAN_CHAINS := 32
SCAN_CHAIN_LIMIT := 500

.PHONY: all synth floorplan grid scan global_place stitch place picture timing \
        check-floorplan equivalence early lanes clean

all: place picture timing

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
SIZE_CORE := python3 flow/floorplan.py $(FP)/design.tsv \
    --die-tcl $(FP)/die.tcl --macros-tcl $(FP)/macros.tcl --json $(FP)/floorplan.json
PLACE_PINS := python3 flow/pins.py $(FP)/design.tsv $(FP)/floorplan.json --tcl $(FP)/pins.tcl

floorplan: synth
	@$(STAGE) $(FP)/floorplan \
	    --inputs $(BUILD)/synth/ctu.v $(SETUP) flow/floorplan_query.tcl \
	        flow/floorplan.py flow/pins.py flow/floorplan.tcl \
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

# Global placement

global_place: scan
	@$(STAGE) $(BUILD)/global_place/global_place \
	    --inputs $(BUILD)/scan/ctu.odb $(SETUP) $(SDC_FILES) flow/global_place.tcl \
	    --outputs $(BUILD)/global_place/ctu.odb $(BUILD)/global_place/ctu.def \
	    -- "env INPUT_DB=$(BUILD)/scan/ctu.odb STAGE_DIR=$(BUILD)/global_place SDC=$(SDC) \
	        DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY=$(PLACE_DENSITY) \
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

# Port buffers, repair and detailed placement

place: stitch
	@$(STAGE) $(BUILD)/place/place \
	    --inputs $(BUILD)/stitch/ctu.odb $(SETUP) $(SDC_FILES) flow/detail_place.tcl \
	    --outputs $(BUILD)/place/ctu.odb $(BUILD)/place/ctu.def $(BUILD)/place/ctu.v \
	    -- "env INPUT_DB=$(BUILD)/stitch/ctu.odb STAGE_DIR=$(BUILD)/place SDC=$(SDC) \
	        DONT_USE_CELLS='$(DONT_USE_CELLS)' PLACE_DENSITY=$(PLACE_DENSITY) \
	        $(PNR) flow/detail_place.tcl > $(BUILD)/place/place.log 2>&1"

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

# Floorplan and scan targets, and a spoiled copy that must fail them

CHECK_ARGS := --def $(BUILD)/place/ctu.def --scan-def $(BUILD)/scan/ctu.def \
    --floorplan $(FP)/floorplan.json --chains $(BUILD)/stitch/chains.tsv --layers flow/layers.tcl

check-floorplan: place
	@python3 scripts/check_floorplan.py $(CHECK_ARGS)
	@test -n "$(wildcard tests/cases/floorplan/*.json)" || { echo "no test case in tests/cases/floorplan"; exit 1; }
	@for case in tests/cases/floorplan/*.json; do \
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
