# Deep-memory derivative: its sources, and the settings and targets that only its make call takes

# Sources of the derivative: release 1.3 RTL and bench, with the RTL patch, the end of the sustained workload
# (flow/p6/tb_end.patch, as the sustained power analysis of the released builds takes it) and the bench patch
DM_SRC := build/dm/src
DM_PATCHES := flow/dm/rtl.patch flow/p6/tb_end.patch flow/dm/tb.patch
.PHONY: dm-src
dm-src: $(DM_SRC)/patched

# Hash the patches and the sources they apply to, and rewrite the stamp only when one changes in content
$(DM_SRC)/inputs: FORCE
	@mkdir -p $(@D)
	@[ -e $(REV13_SRC)/patched ] || { echo "dm: run make rev13-src first"; exit 1; }
	@sha256sum $(DM_PATCHES) $(sort $(wildcard $(REV13_RTL_DIR)/* $(REV13_TB_DIR)/*.sv $(REV13_TB_DIR)/*.svh)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "dm: patches or sources changed"; fi

# Copy and patch; a hunk that does not match exactly fails the target and leaves no copy behind
$(DM_SRC)/patched: $(DM_SRC)/inputs
	@rm -rf $(DM_SRC)/rtl $(DM_SRC)/tb $@
	@cp -r $(REV13_RTL_DIR) $(DM_SRC)/rtl
	@cp -r $(REV13_TB_DIR) $(DM_SRC)/tb
	@for patch in $(DM_PATCHES); do \
	  echo "dm: applying $$patch"; \
	  if ! patch -d $(DM_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch; then \
	    echo "dm: FAIL $$patch does not apply to release 1.3's sources"; rm -rf $(DM_SRC)/rtl $(DM_SRC)/tb; exit 1; \
	  fi; \
	done
	@touch $@

# Own checks, hand-off and release of the derivative
include flow/dm/checks.mk

# Settings and stage inputs that only the derivative's make call takes
ifeq ($(GRADE),dm)
# Cluster stages follow the derivative's own design scripts and settings too
$(CLUSTER_RESULTS)/2_floorplan.odb: flow/dm/cluster/floorplan.tcl flow/dm/settings.mk $(CLUSTER_PINS)
$(CLUSTER_RESULTS)/3_pdn.odb: flow/dm/cluster/pdn.tcl flow/dm/cluster/regions.tcl
$(CLUSTER_RESULTS)/4_1_gplace.odb: flow/dm/cluster/scan.tcl
$(CLUSTER_RESULTS)/5_cts.odb: flow/dm/cluster/clock.tcl
endif

# Picture of a cluster floorplan trial at global route, colored by unit as release 1.2's: make GRADE=dm
# DM_TRIAL=NAME dm-trial-picture, with the trial's build folder in DM_BUILD
DM_TRIAL ?= a
DM_TRIAL_STAGE ?= 6_1_groute
.PHONY: dm-trial-picture
dm-trial-picture:
	$(call layout_picture,cluster_trial_$(DM_TRIAL),$(CLUSTER_RESULTS)/$(DM_TRIAL_STAGE).def,\
	  $(TECH_LEF) $(SC_LEFS) $(CLUSTER_MACRO_LEFS),$(CLUSTER_PICTURE_UNITS),$(CLUSTER_PICTURE_MACROS),\
	  $(PICTURE_DIR)/cluster_trial_$(DM_TRIAL).png 700)

# Report of a cluster floorplan trial at a stage: make GRADE=dm DM_TRIAL_STAGE=6_1_groute dm-trial-report
.PHONY: dm-trial-report
dm-trial-report:
	@mkdir -p $(CLUSTER_LOGS)
	@$(cluster_env) TRIAL_STAGE=$(DM_TRIAL_STAGE) $(PNR_TOOL) flow/dm/cluster/trial_report.tcl \
	  > $(CLUSTER_LOGS)/trial_$(DM_TRIAL_STAGE).log 2>&1 || { tail -20 $(CLUSTER_LOGS)/trial_$(DM_TRIAL_STAGE).log; exit 1; }
	@grep -h '^trial:' $(CLUSTER_LOGS)/trial_$(DM_TRIAL_STAGE).log
