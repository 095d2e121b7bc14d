# Power of the released builds over the sustained workload

# Bench of release 1.2 with the end of the sustained run printed (flow/p6/tb_end.patch)
SUSTAINED := build/sustained
SUSTAINED_SRC := $(SUSTAINED)/src
SUSTAINED_PATCH := flow/p6/tb_end.patch
SUSTAINED_TILES := tile_rev12 tile_1ghz tile_lp
SUSTAINED_CLUSTERS := cluster_rev12 cluster_1ghz cluster_lp
SUSTAINED_THREADS := 3
.PHONY: sustained-src
sustained-src: $(SUSTAINED_SRC)/patched

# Hash the patch and the bench it applies to, and rewrite the stamp only when one changes in content. Each make call
# writes a scratch file of its own, so that two analyses can start together.
$(SUSTAINED_SRC)/inputs: FORCE
	@mkdir -p $(@D)
	@[ -e $(ECO_SRC)/patched ] || { echo "sustained: run make eco-src first"; exit 1; }
	@sha256sum $(SUSTAINED_PATCH) $$(find $(ECO_TB_DIR) -type f | sort) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "sustained: patch or bench changed"; fi

# Copy and patch; a hunk that does not match exactly fails the target and leaves no copy behind
$(SUSTAINED_SRC)/patched: $(SUSTAINED_SRC)/inputs
	@rm -rf $(SUSTAINED_SRC)/tb $@
	@cp -r $(ECO_TB_DIR) $(SUSTAINED_SRC)/tb
	@echo "sustained: applying $(SUSTAINED_PATCH)"
	@if ! patch -d $(SUSTAINED_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(SUSTAINED_PATCH); then \
	  echo "sustained: FAIL $(SUSTAINED_PATCH) does not apply to release 1.2's bench"; rm -rf $(SUSTAINED_SRC)/tb; exit 1; \
	fi
	@touch $@

# Power check of one analysis configuration, each in a folder of its own. A cluster takes each tile at the figure
# that its configuration sets, so run the tiles first.
SUSTAINED_RUNS := $(addprefix sustained-power-,$(SUSTAINED_TILES) $(SUSTAINED_CLUSTERS))
.PHONY: $(SUSTAINED_RUNS) sustained-power-tiles sustained-power-clusters
$(SUSTAINED_RUNS): sustained-power-%: $(SUSTAINED_SRC)/patched
	@signoff validate signoff/sustained/$*.toml
	@echo "sustained: power of $* in $(SUSTAINED)/$*"
	@signoff run signoff/sustained/$*.toml --only power --out $(SUSTAINED)/$* -j $(SUSTAINED_THREADS) \
	  > $(SUSTAINED)/$*.log 2>&1 || { tail -20 $(SUSTAINED)/$*.log; exit 1; }
	@grep "^SIGNOFF" $(SUSTAINED)/$*.log | tail -1

sustained-power-tiles: $(addprefix sustained-power-,$(SUSTAINED_TILES))
sustained-power-clusters: $(addprefix sustained-power-,$(SUSTAINED_CLUSTERS))

# Window, sequencer duty and SRAM access of each analysis, and each cluster's tile figure against its tile's run
SUSTAINED_FOLDERS := $(addprefix $(SUSTAINED)/,$(SUSTAINED_TILES) $(SUSTAINED_CLUSTERS))
SUSTAINED_WINDOW := python3 flow/sustained/window.py
.PHONY: sustained-window sustained-window-fault sustained-table
sustained-window: $(SUSTAINED_SRC)/patched
	@$(SUSTAINED_WINDOW) --bench $(SUSTAINED_SRC)/tb --configs signoff/sustained $(SUSTAINED_FOLDERS)

# The same check on release 1.2's own bench, and on a copy of the tile's run whose log lost the end figure; it must
# fail both
SUSTAINED_FAULT := $(SUSTAINED)/fault
sustained-window-fault:
	@rm -rf $(SUSTAINED_FAULT); mkdir -p $(SUSTAINED_FAULT)/tile_rev12/activity
	@echo "sustained window: release 1.2's bench $(ECO_TB_DIR)"
	@if $(SUSTAINED_WINDOW) --bench $(ECO_TB_DIR) $(SUSTAINED)/tile_rev12 > $(SUSTAINED_FAULT)/bench.log; then \
	  echo "sustained window: the bench without the end figure passed"; exit 1; fi
	@grep "FAIL, no file of the bench" $(SUSTAINED_FAULT)/bench.log
	@cp $(SUSTAINED)/tile_rev12/report.json $(SUSTAINED_FAULT)/tile_rev12/
	@cp $(SUSTAINED)/tile_rev12/activity/{run.log.cmd,activity.tcl} $(SUSTAINED_FAULT)/tile_rev12/activity/
	@grep -v "^FIGURE workload_end_ns" $(SUSTAINED)/tile_rev12/activity/run.log > $(SUSTAINED_FAULT)/tile_rev12/activity/run.log
	@echo "sustained window: a run that did not print the end"
	@if $(SUSTAINED_WINDOW) $(SUSTAINED_FAULT)/tile_rev12 > $(SUSTAINED_FAULT)/run.log; then \
	  echo "sustained window: the run without the end figure passed"; exit 1; fi
	@grep "printed workload_end_ns 0 times" $(SUSTAINED_FAULT)/run.log
	@echo "sustained window: both failed, as they must"

# Power by component, unit and cell class; the low-power build against release 1.2
sustained-table:
	@for name in $(SUSTAINED_TILES) $(SUSTAINED_CLUSTERS); do \
	  before=$$(echo $$name | sed 's/_lp$$/_rev12/'); \
	  python3 scripts/power_table.py --report $(SUSTAINED)/$$name/report.json \
	    --instances $(SUSTAINED)/$$name/power/instances.tsv \
	    $$([ $$before = $$name ] || echo --before-report $(SUSTAINED)/$$before/report.json \
	      --before-instances $(SUSTAINED)/$$before/power/instances.tsv); \
	done
