# Release 1.3 at 850 MHz: its release

# Release 1.3 from a clean checkout: the release 1.2 layouts rebuilt and held to their digests beside 1.3's, since
# the cluster's frozen check compares with 1.2's, then 1.3's sign-off at both levels with the release bars, its own
# checks, hand-off and read-back. The two layout builds run side by side as two make calls, each in order.
REV13_OWN_CHECKS := check-tile tile-slack-table scan-shift divider-phase reset-x cluster-flat-timing \
  cluster-model-timing cluster-clock-checks spare-check grade-abstract grade-abstract-fault vt-table
.PHONY: release-rev13 rev13-layouts
release-rev13:
	@$(MAKE) --no-print-directory eco-src rev13-src
	@mkdir -p build
	@$(MAKE) --no-print-directory rev12-layouts > build/rev12_layouts.log 2>&1 & \
	  $(MAKE) --no-print-directory rev13-layouts || status=$$?; \
	  wait $$! || status=$$?; echo "release 1.2 layouts:"; cat build/rev12_layouts.log; exit $${status:-0}
	@$(MAKE) --no-print-directory GRADE=rev13 OWN_CHECKS="$(REV13_OWN_CHECKS)" release-changed

rev13-layouts:
	@$(MAKE) --no-print-directory GRADE=rev13 tile cluster-tile-views cluster cluster-views

# Cluster stages follow the release's own design scripts too
ifeq ($(GRADE),rev13)
$(CLUSTER_RESULTS)/2_floorplan.odb: flow/rev13/cluster/floorplan.tcl flow/rev13/cluster/scan.tcl
$(CLUSTER_RESULTS)/4_1_gplace.odb: flow/rev13/cluster/scan.tcl flow/lib/spare_neighbors.tcl
endif
