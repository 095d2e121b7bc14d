# Release 1.2 sources

# The release 1.1 RTL and bench stay as they are; release 1.2 builds from copies with the patches applied
ECO_PATCHES := eco/rev12/rtl.patch eco/rev12/tb.patch
ECO_SRC := build/eco/src
ECO_RTL_DIR := $(ECO_SRC)/rtl
ECO_TB_DIR := $(ECO_SRC)/tb
ECO_INPUTS = $(sort $(wildcard rtl/* tb/* tb/models/*))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

# Hash the patches and the sources they apply to, and rewrite the stamp only when one changes in content
$(ECO_SRC)/inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(filter-out %/models,$(ECO_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: patches or sources changed"; fi

# Copy and patch; a hunk that does not match exactly fails the target and leaves no copy behind
$(ECO_SRC)/patched: $(ECO_SRC)/inputs
	@rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR) $@
	@cp -r rtl $(ECO_RTL_DIR)
	@cp -r tb $(ECO_TB_DIR)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  if ! patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch; then \
	    echo "eco: FAIL $$patch does not apply to rtl/ and tb/"; rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR); exit 1; fi; \
	done
	@touch $@

FORCE:
