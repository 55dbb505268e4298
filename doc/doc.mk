# Integration notes: tables and figures from the layout

# Keep the including makefile's default goal
doc_default_goal := $(.DEFAULT_GOAL)

DOC_LAYOUT := build/ctu/final

.PHONY: pins

# Pin table from the final DEF

pins: doc/pins.rst

doc/pins.rst: $(DOC_LAYOUT)/ctu.def scripts/pin_table.py
	python3 scripts/pin_table.py $(DOC_LAYOUT)/ctu.def --out $@

.DEFAULT_GOAL := $(doc_default_goal)
