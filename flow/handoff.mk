# Hand-off views for chip integration

# Release 1.1: the views come from the ECO'd layout, whose scan chains are
# those of release 1.0. Another part, such as the speed grade, sets these
# variables to its own layout and folders in a make call of its own.
HANDOFF_FINAL := $(ECO_FINAL)
HANDOFF := $(ECO_BUILD)/handoff
HANDOFF_WORK := $(ECO_BUILD)/handoff-work
HANDOFF_CHAINS := $(BUILD)/stitch/chains.tsv

# Target that builds the layout before its views; a part left empty takes its
# final layout as it stands
HANDOFF_LAYOUT := eco-gds

# Stage stamps that the manifest names: the hand-off's own and those of
# HANDOFF_BUILD, and those of the layout's stages as patterns, which the
# script takes from release 1.0 (build/ctu) when this is left empty
HANDOFF_BUILD := $(ECO_BUILD)
HANDOFF_LAYOUT_STAMPS :=
HANDOFF_LAYOUT_OPTION = $(if $(HANDOFF_LAYOUT_STAMPS), --layout-stamps$(foreach pattern,$(HANDOFF_LAYOUT_STAMPS), '$(pattern)'))

# Spare table of the placement stage; a part with spare cells hands it off
# with the places of the final layout
HANDOFF_SPARES :=
# Spares that a metal-only ECO used, which the table marks
HANDOFF_SPARES_USED :=

HANDOFF_CORNERS := slow fast
# Asynchronous inputs, which the timing views carry without an arc
ASYNC_PORTS := rst_n
HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF)/ctu_$(mode).sdc)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ctu_$(corner).spef)
HANDOFF_TABLES := $(HANDOFF)/scan_chains.tsv $(HANDOFF)/macros.tsv$(if $(HANDOFF_SPARES), $(HANDOFF)/spare_cells.tsv)
HANDOFF_SPARE_TABLE = $(if $(HANDOFF_SPARES), \
    && python3 scripts/handoff_tables.py spares --table $(HANDOFF_SPARES) --def $(HANDOFF_FINAL)/ctu.def \
        --out $(HANDOFF)/spare_cells.tsv$(if $(HANDOFF_SPARES_USED), --used $(HANDOFF_SPARES_USED)) \
        >> $(HANDOFF_WORK)/tables.log 2>&1)
HANDOFF_STAGES := ctu.lef=views ctu.v=views $(foreach file,$(notdir $(HANDOFF_SPEFS) $(HANDOFF_SDCS)),$(file)=views) \
    $(foreach corner,$(HANDOFF_CORNERS),ctu_$(corner).lib=liberty_$(corner)) ctu.gds=gds \
    $(foreach file,$(notdir $(HANDOFF_TABLES)),$(file)=tables)

.PHONY: handoff check-views check-views-fail

SIGNOFF_CHECKS += check-views check-views-fail

# Abstract, netlist, parasitics and the constraints of each mode, then the
# timing view of each corner in a session of its own, the GDS, the tables
# and the manifest; logs and stage stamps stay in the work folder

handoff: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@$(STAGE) $(HANDOFF_WORK)/views \
	    --inputs $(HANDOFF_FINAL)/ctu.odb $(CORNER_SETUP) $(SDC_FILES) flow/handoff.tcl \
	    --outputs $(HANDOFF)/ctu.lef $(HANDOFF)/ctu.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
	    -- "env INPUT_DB=$(HANDOFF_FINAL)/ctu.odb HANDOFF_DIR=$(HANDOFF) MODE_SDCS='$(MODE_SDCS)' \
	        $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1"
	@for corner in $(HANDOFF_CORNERS); do \
	    $(STAGE) $(HANDOFF_WORK)/liberty_$$corner \
	        --inputs $(HANDOFF_FINAL)/ctu.odb $(HANDOFF)/ctu_$$corner.spef $(HANDOFF)/ctu_func.sdc \
	            flow/corners.tcl flow/handoff_lib.tcl \
	        --outputs $(HANDOFF)/ctu_$$corner.lib \
	        -- "env INPUT_DB=$(HANDOFF_FINAL)/ctu.odb CORNERS=$$corner SPEF=$(HANDOFF)/ctu_$$corner.spef \
	            SDC=$(HANDOFF)/ctu_func.sdc VIEW_SDC=$(HANDOFF_WORK)/liberty_$$corner.sdc \
	            LIBERTY=$(HANDOFF)/ctu_$$corner.lib ASYNC_PORTS='$(ASYNC_PORTS)' \
	            $(PNR) flow/handoff_lib.tcl > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1" || exit 1; \
	done
	@$(STAGE) $(HANDOFF_WORK)/gds --inputs $(HANDOFF_FINAL)/ctu.gds --outputs $(HANDOFF)/ctu.gds \
	    -- "cp $(HANDOFF_FINAL)/ctu.gds $(HANDOFF)/ctu.gds"
	@$(STAGE) $(HANDOFF_WORK)/tables \
	    --inputs $(HANDOFF)/ctu.v $(HANDOFF_CHAINS) $(HANDOFF_FINAL)/ctu.def doc/plan.rst$(if $(HANDOFF_SPARES), $(HANDOFF_SPARES))$(if $(HANDOFF_SPARES_USED), $(HANDOFF_SPARES_USED)) \
	        scripts/handoff_tables.py scripts/check_scan.py scripts/netlist.py scripts/cell_models.py \
	    --outputs $(HANDOFF_TABLES) \
	    -- "python3 scripts/handoff_tables.py scan --netlist $(HANDOFF)/ctu.v --chains $(HANDOFF_CHAINS) \
	            --platform $(PLATFORM_DIR) --macro-models $(MACRO_MODELS) --out $(HANDOFF)/scan_chains.tsv \
	            > $(HANDOFF_WORK)/tables.log 2>&1 \
	        && python3 scripts/handoff_tables.py macros --def $(HANDOFF_FINAL)/ctu.def --plan doc/plan.rst \
	            --out $(HANDOFF)/macros.tsv >> $(HANDOFF_WORK)/tables.log 2>&1$(HANDOFF_SPARE_TABLE)"
	@python3 scripts/handoff_tables.py manifest --folder $(HANDOFF) --stamps '$(HANDOFF_WORK)/*.stamp.json' '$(HANDOFF_BUILD)/*/*.stamp.json'$(HANDOFF_LAYOUT_OPTION) \
	    --stage $(foreach pair,$(HANDOFF_STAGES),$(firstword $(subst =, ,$(pair)))=$(HANDOFF_WORK)/$(lastword $(subst =, ,$(pair))).stamp.json)

# View check: pins, size, and the port arcs of the Liberty view against the
# netlist with its parasitics, at the same constraints. The bound is a third
# of the 30 ps setup uncertainty of clk.

VIEW_ARC_BOUND := 10
VIEWS_CHECK = python3 scripts/check_views.py --lef $(HANDOFF)/ctu.lef --netlist $(HANDOFF)/ctu.v \
    --def $(HANDOFF_FINAL)/ctu.def --sdc $(HANDOFF)/ctu_func.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),--liberty-$(corner) $(HANDOFF)/ctu_$(corner).lib \
        --spef-$(corner) $(HANDOFF)/ctu_$(corner).spef) \
    --timer '$(PNR)' --script flow/port_timing.tcl --bound $(VIEW_ARC_BOUND) --async-ports $(ASYNC_PORTS)

check-views: handoff
	@$(VIEWS_CHECK) --build $(HANDOFF_WORK)/views

# The view check on spoiled copies of a view, each of which it must fail

check-views-fail: handoff
	@python3 scripts/check_cases.py tests/cases/views $(HANDOFF_WORK)/cases -- $(VIEWS_CHECK)
