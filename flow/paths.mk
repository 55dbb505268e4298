# Worst paths of the signed-off layout

# Time func at SS on the final database with the parasitics that sign-off
# extracted, so run make signoff on the same layout first
PATHS := $(BUILD)/paths
PATHS_SPEF := $(SIGNOFF_OUT)/parasitics/SS.spef
PATH_COUNT := 100

.PHONY: paths

paths:
	@mkdir -p $(PATHS)
	@$(STAGE) $(PATHS)/report \
	    --inputs $(FINAL)/ctu.odb $(PATHS_SPEF) $(CORNER_SETUP) $(SDC_FILES) flow/path_report.tcl \
	    --outputs $(PATHS)/worst.rpt $(PATHS)/endpoints.tsv $(PATHS)/all_endpoints.tsv $(PATHS)/slvt_trial.tsv \
	    -- "env INPUT_DB=$(FINAL)/ctu.odb SPEF=$(PATHS_SPEF) CORNERS=slow MODE_SDCS='func $(SDC)' \
	        PATH_COUNT=$(PATH_COUNT) PATH_REPORT=$(PATHS)/worst.rpt ENDPOINTS=$(PATHS)/endpoints.tsv \
	        ALL_ENDPOINTS=$(PATHS)/all_endpoints.tsv SLVT_TRIAL=$(PATHS)/slvt_trial.tsv \
	        $(PNR) flow/path_report.tcl > $(PATHS)/report.log 2>&1"
	@python3 scripts/path_table.py --endpoints $(PATHS)/endpoints.tsv \
	    --all-endpoints $(PATHS)/all_endpoints.tsv --slvt-trial $(PATHS)/slvt_trial.tsv \
	    --signoff-timing $(SIGNOFF_OUT)/timing --layout $(FINAL)/ctu.def \
	    --signoff-report $(SIGNOFF_OUT)/report.json --count $(PATH_COUNT) --out $(PATHS)/paths.rst
