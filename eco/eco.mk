# Release 1.1: the reset ECO on the routed layout of release 1.0
#
# The frozen rtl/ and tb/ stay as they are. The change and the bench steps
# that show the fault are patches in eco/, which make applies to a copy in
# the build folder.

ECO_BUILD := build/ctu_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_COPIED := $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: eco-sources

# Copy of the sources with the patches applied
eco-sources:
	@$(STAGE) $(ECO_SRC)/sources \
	    --inputs $(ECO_COPIED) $(ECO_PATCHES) \
	    --outputs $(ECO_SRC)/rtl/ctu_reset_sync.sv $(ECO_SRC)/tb/ctu_tb.sv \
	    -- "rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model && mkdir -p $(ECO_SRC) \
	        && cp -r rtl tb model $(ECO_SRC)/ \
	        && for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < \$$p || exit 1; done \
	        > $(ECO_SRC)/sources.log 2>&1"
