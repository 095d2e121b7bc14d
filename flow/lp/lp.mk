# Low-power build: settings that only its make call takes, and its own targets
ifeq ($(GRADE),lp)

# The top's own exceptions from clock gating
$(CLUSTER_NETLIST): export SYNTH_GATE_EXCEPT := $(CLUSTER_GATE_EXCEPT)

# Cluster stages follow the build's own design scripts too
$(CLUSTER_RESULTS)/2_floorplan.odb: flow/lp/cluster/floorplan.tcl flow/lp/cluster/scan.tcl flow/lp/gates.tcl
$(CLUSTER_RESULTS)/4_1_gplace.odb: flow/lp/cluster/scan.tcl flow/lp/gates.tcl
$(CLUSTER_RESULTS)/5_cts.odb: flow/lp/cluster/clock.tcl flow/lp/gates.tcl

endif
