# Integration notes: tables and figures from the layout

# Keep the including makefile's default goal
doc_default_goal := $(.DEFAULT_GOAL)

DOC_LAYOUT := build/ctu/final
DOC_SIGNOFF := build/signoff/ctu
DOC_BUILD := build/integration

.PHONY: pins clock-latency ir-wide grade-ir-wide grade-clock-latency

# Pin table from the final DEF

pins: doc/pins.rst

doc/pins.rst: $(DOC_LAYOUT)/ctu.def scripts/pin_table.py
	python3 scripts/pin_table.py $(DOC_LAYOUT)/ctu.def --out $@

# Clock insertion delay at each corner, one corner a session, on the final
# database with sign-off's parasitics of that corner

LATENCY_CORNERS := slow:SS fast:FF

# Refuse parasitics that sign-off extracted from another layout
SIGNOFF_DEF_HASH = python3 -c 'import json; print(json.load(open("$(DOC_SIGNOFF)/report.json"))["inputs"]["$(DOC_LAYOUT)/ctu.def"])'

clock-latency:
	@mkdir -p $(DOC_BUILD)
	@test "$$(sha256sum < $(DOC_LAYOUT)/ctu.def | cut -d' ' -f1)" = "$$($(SIGNOFF_DEF_HASH))" \
	    || { echo "clock-latency: $(DOC_SIGNOFF) was not run on the current $(DOC_LAYOUT)/ctu.def; run sign-off first"; exit 1; }
	@for pair in $(LATENCY_CORNERS); do \
	    corner=$${pair%%:*}; spef=$(DOC_SIGNOFF)/parasitics/$${pair##*:}.spef; \
	    echo "clock-latency: $$corner from $$spef"; \
	    env INPUT_DB=$(DOC_LAYOUT)/ctu.odb CORNERS=$$corner SPEF=$$spef \
	        MODE_SDCS='func constraints/ctu_func.sdc' LATENCY_OUT=$(DOC_BUILD)/clock_latency_$$corner.tsv \
	        $(PNR) flow/clock_latency.tcl > $(DOC_BUILD)/clock_latency_$$corner.log 2>&1 \
	    || { tail -20 $(DOC_BUILD)/clock_latency_$$corner.log; exit 1; }; \
	done
	@printf 'corner\tsinks\tcount\tmin_ps\tmean_ps\tmax_ps\tfirst\tlast\n' > $(DOC_BUILD)/clock_latency.tsv
	@cat $(foreach pair,$(LATENCY_CORNERS),$(DOC_BUILD)/clock_latency_$(firstword $(subst :, ,$(pair))).tsv) \
	    >> $(DOC_BUILD)/clock_latency.tsv
	@cut -f1-6 $(DOC_BUILD)/clock_latency.tsv | column -t

# Static IR drop with the feed points on each M9 pin FEED_SPACING times as
# far apart as in the sign-off configuration FEED_CONFIG. FEED_SPACING=5
# leaves one point in the middle of each pin.

FEED_SPACING := 2
FEED_RUN := wide
FEED_CONFIG := signoff/ctu.toml

ir-wide:
	@mkdir -p $(DOC_BUILD)
	python3 scripts/feed_config.py $(FEED_CONFIG) --spacing $(FEED_SPACING) --out $(DOC_BUILD)/ctu_$(FEED_RUN).toml
	signoff run $(DOC_BUILD)/ctu_$(FEED_RUN).toml --only power,ir --out $(DOC_BUILD)/ir_$(FEED_RUN) \
	    > $(DOC_BUILD)/ir_$(FEED_RUN).log 2>&1; status=$$?; \
	grep -h "Percentage drop" $(DOC_BUILD)/ir_$(FEED_RUN)/ir/*.log; tail -3 $(DOC_BUILD)/ir_$(FEED_RUN).log; exit $$status

# The same for the 1.1 GHz grade, on its layout and sign-off

grade-ir-wide:
	@$(MAKE) --no-print-directory ir-wide FEED_CONFIG=signoff/ctu_1g1.toml FEED_RUN=grade_wide

grade-clock-latency:
	@$(MAKE) --no-print-directory clock-latency PERIOD_PS=909 DOC_LAYOUT=build/ctu_1g1/final \
	    DOC_SIGNOFF=build/signoff/ctu_1g1 DOC_BUILD=build/integration-1g1

.DEFAULT_GOAL := $(doc_default_goal)
