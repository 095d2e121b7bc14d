# Release 1.3 sources

# Release 1.3 repairs release 1.2's RTL and extends its bench; every build of 1.3 starts from this copy. The link
# marker patches count east cycle markers modulo 4 through a link reset, with the bench's cases of it.
REV13_PATCHES := eco/rev13/rtl.patch eco/rev13/tb.patch eco/rev13/link_marker_rtl.patch eco/rev13/link_marker_tb.patch
REV13_SRC := build/rev13/src
REV13_RTL_DIR := $(REV13_SRC)/rtl
REV13_TB_DIR := $(REV13_SRC)/tb

.PHONY: rev13-src

rev13-src: $(REV13_SRC)/patched

# Hash the patches and the 1.2 sources they apply to, and rewrite the stamp only when one changes in content
$(REV13_SRC)/inputs: $(ECO_SRC)/patched FORCE
	@mkdir -p $(@D)
	@sha256sum $(REV13_PATCHES) $(sort $(wildcard $(ECO_RTL_DIR)/* $(ECO_TB_DIR)/*.sv $(ECO_TB_DIR)/*.svh)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rev13: patches or sources changed"; fi

# Copy and patch; a hunk that does not match exactly fails the target and leaves no copy behind
$(REV13_SRC)/patched: $(REV13_SRC)/inputs
	@rm -rf $(REV13_RTL_DIR) $(REV13_TB_DIR) $@
	@cp -r $(ECO_RTL_DIR) $(REV13_RTL_DIR)
	@cp -r $(ECO_TB_DIR) $(REV13_TB_DIR)
	@for patch in $(REV13_PATCHES); do \
	  echo "rev13: applying $$patch"; \
	  if ! patch -d $(REV13_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch; then \
	    echo "rev13: FAIL $$patch does not apply to release 1.2's sources"; rm -rf $(REV13_RTL_DIR) $(REV13_TB_DIR); \
	    exit 1; fi; \
	done
	@touch $@
