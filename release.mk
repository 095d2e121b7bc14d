# Hand-off views and the whole sign-off

HANDOFF := build/handoff
SIGNOFF := signoff

.PHONY: handoff signoff signoff-tile signoff-cluster own-checks

# Collect the hand-off views of both levels
handoff: tile tile-slack-table cluster-tile-views cluster cluster-flat-timing
	@echo "handoff: collecting views in $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/tile $(HANDOFF)/cluster $(HANDOFF)/constraints
	@for view in gds lef; do cp $(TILE_RESULTS)/$(DESIGN).$$view $(HANDOFF)/tile/; done
	@for corner in slow typical fast; do cp $(TILE_RESULTS)/$(DESIGN)_$$corner.lib $(HANDOFF)/tile/; done
	@for view in v def spef; do cp $(TILE_RESULTS)/$(FINAL_STAGE).$$view $(HANDOFF)/tile/$(DESIGN).$$view; done
	@cp $(CLUSTER_RESULTS)/$(CLUSTER_DESIGN).gds $(HANDOFF)/cluster/
	@for view in v def spef; do cp $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).$$view $(HANDOFF)/cluster/$(CLUSTER_DESIGN).$$view; done
	@cp constraints/*.sdc $(HANDOFF)/constraints/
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
