# Hand-off views and the whole sign-off

HANDOFF := build/handoff
SIGNOFF := signoff

.PHONY: handoff signoff signoff-tile signoff-cluster own-checks

# Constraints of one cluster mode with the port budgets resolved on the final layout
define cluster_sdc
	@$(cluster_env) FINAL_STAGE=$(CLUSTER_FINAL) HANDOFF_MODE_SDC=$(2) \
	  HANDOFF_SDC=$(HANDOFF)/constraints/resolved/cluster_$(1).sdc $(PNR_TOOL) $(FLOW_LIB)/handoff_sdc.tcl \
	  > $(CLUSTER_LOGS)/handoff_sdc_$(1).log 2>&1 || { tail -20 $(CLUSTER_LOGS)/handoff_sdc_$(1).log; exit 1; }
endef

# Collect the hand-off views of both levels
handoff: tile tile-slack-table cluster-tile-views cluster cluster-flat-timing
	@echo "handoff: collecting views in $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/tile $(HANDOFF)/cluster $(HANDOFF)/constraints/resolved
	@for view in gds lef; do cp $(TILE_RESULTS)/$(DESIGN).$$view $(HANDOFF)/tile/; done
	@for corner in slow typical fast; do cp $(TILE_RESULTS)/$(DESIGN)_$$corner.lib $(HANDOFF)/tile/; done
	@for view in v def spef; do cp $(TILE_RESULTS)/$(FINAL_STAGE).$$view $(HANDOFF)/tile/$(DESIGN).$$view; done
	@cp $(CLUSTER_RESULTS)/$(CLUSTER_DESIGN).gds $(HANDOFF)/cluster/
	@for view in v def spef; do cp $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).$$view $(HANDOFF)/cluster/$(CLUSTER_DESIGN).$$view; done
	@cp constraints/*.sdc $(HANDOFF)/constraints/
	$(call tile_stage,handoff_sdc_func,handoff_sdc,HANDOFF_MODE_SDC=constraints/tile_func.sdc \
	  HANDOFF_SDC=$(HANDOFF)/constraints/resolved/tile_func.sdc)
	$(call tile_stage,handoff_sdc_shift,handoff_sdc,HANDOFF_MODE_SDC=constraints/tile_shift.sdc \
	  HANDOFF_SDC=$(HANDOFF)/constraints/resolved/tile_shift.sdc)
	$(call cluster_sdc,func,$(CLUSTER_SDC))
	$(call cluster_sdc,shift,$(CLUSTER_SHIFT_SDC))
	@cp $(CLUSTER_FLAT)/slack_table.txt $(HANDOFF)/clock_pairs.txt
	@cp $(TILE_PAIRS)/slack_table.txt $(HANDOFF)/tile/clock_pairs.txt
	@cp doc/interface.rst $(HANDOFF)/
	@find $(HANDOFF) -type f | sort

# Every level from its sources to GDS, then the sign-off command and the project's own checks
signoff: signoff-tile signoff-cluster own-checks

signoff-tile: tile
	@echo "signoff: tile"
	@$(SIGNOFF) run signoff/tile.toml

signoff-cluster: signoff-tile cluster-tile-views cluster
	@echo "signoff: cluster"
	@$(SIGNOFF) run signoff/cluster.toml

own-checks: check-tile tile-slack-table scan-shift divider-phase reset-x cluster-flat-timing cluster-clock-checks
	@echo "own checks: PASS"
