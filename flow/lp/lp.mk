# Low-power build: settings that only its make call takes, and its own targets
ifeq ($(GRADE),lp)

# The top's own exceptions from clock gating, and its activity, for the cluster and for CI's cluster synthesis
LP_CLUSTER_NETLISTS := $(CLUSTER_NETLIST) $(CI_CLUSTER)/$(CLUSTER_DESIGN).v
$(LP_CLUSTER_NETLISTS): export SYNTH_GATE_EXCEPT := $(CLUSTER_GATE_EXCEPT)
$(LP_CLUSTER_NETLISTS): export SYNTH_ACTIVITY := $(LP_ACTIVITY)/cluster.vcd
$(LP_CLUSTER_NETLISTS): export SYNTH_ACTIVITY_SCOPE := activity_tb/bench/dut
$(LP_CLUSTER_NETLISTS): $(LP_ACTIVITY)/cluster.vcd
$(TILE_SYNTH)/$(DESIGN).v $(TILE_STAMPS)/synth: $(LP_ACTIVITY)/tile.vcd

# Workload dump of a level's ports from the RTL bench, which must pass
LP_ACTIVITY_SOURCES = $(sort $(wildcard $(RTL_DIR)/*.sv)) $(addprefix $(REV13_TB_DIR)/,lec_model.sv lec_programs.sv \
  lec_cluster_tb.sv) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_R.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v flow/lp/activity/activity_tb.sv
$(LP_ACTIVITY)/%.vcd: $(LP_ACTIVITY_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(LP_ACTIVITY_SOURCES) +incdir+$(REV13_TB_DIR) > $(@D)/$*.f
	@echo "activity: workload of the $* level, log $(@D)/$*.log"
	@tools/rtl_sim.sh $(@D)/$*.f activity_tb +test=workload +ring_ns=10 +dump=$@.new +level=$* > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; rm -f $@.new; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/$*.log || { echo "activity: the workload failed, see $(@D)/$*.log"; exit 1; }
	@mv $@.new $@

# Cluster stages follow the build's own design scripts too
$(CLUSTER_RESULTS)/2_floorplan.odb: flow/lp/cluster/floorplan.tcl flow/lp/cluster/scan.tcl flow/lp/gates.tcl
$(CLUSTER_RESULTS)/4_1_gplace.odb: flow/lp/cluster/scan.tcl flow/lib/spare_neighbors.tcl flow/lp/gates.tcl
$(CLUSTER_RESULTS)/5_cts.odb: flow/lp/cluster/clock.tcl flow/lp/gates.tcl flow/lp/power.tcl


# Scan shift on a tile whose first inserted clock gate in the window has its test enable tied low, which the check
# must fail: every gate has to be open in shift
SCAN_SHIFT_GATE_FAULT := u_window/clockgate$$_1
.PHONY: scan-shift-gate-fault
scan-shift-gate-fault:
	@mkdir -p $(SCAN_SHIFT_FAULT)
	@echo "scan shift: tile with the SE pin of the inserted gate $(SCAN_SHIFT_GATE_FAULT) tied low"
	@GATE='$(SCAN_SHIFT_GATE_FAULT)' perl -0777 -pe 's{(\\\Q$$ENV{GATE}\E\s+\([^;]*?\.SE\()[^)]*\)}{$${1}1\x27b0)} or die "no gate\n"' \
	  $(SCAN_SHIFT_TILE_NETLIST) > $(SCAN_SHIFT_FAULT)/inserted_gate.v
	@if $(call scan_shift,tile,$(SCAN_SHIFT_FAULT)/inserted_gate.v,,tb/models/fakeram_256x128.v,\
	    $(SCAN_SHIFT_FAULT)/inserted_gate) | tee $(SCAN_SHIFT_FAULT)/inserted_gate.log; then \
	  echo "scan shift: the check passed a closed inserted gate"; exit 1; fi
	@grep -q 'chain 0 FAIL at bit' $(SCAN_SHIFT_FAULT)/inserted_gate.log
	@echo "scan shift: the tile with a closed inserted gate failed, as it must"


# Sources of the low-power build: release 1.3's, with the SRAM clock gates of flow/lp/rtl.patch
LP_SRC := build/lp/src
LP_PATCH := flow/lp/rtl.patch
.PHONY: lp-src
lp-src: $(LP_SRC)/patched

# Hash the patch and the sources it applies to, and rewrite the stamp only when one changes in content
$(LP_SRC)/inputs: FORCE
	@mkdir -p $(@D)
	@[ -e $(REV13_SRC)/patched ] || { echo "lp: run make rev13-src first"; exit 1; }
	@sha256sum $(LP_PATCH) $(sort $(wildcard $(REV13_RTL_DIR)/*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lp: patch or sources changed"; fi

# Copy and patch; a hunk that does not match exactly fails the target and leaves no copy behind
$(LP_SRC)/patched: $(LP_SRC)/inputs
	@rm -rf $(LP_SRC)/rtl $@
	@cp -r $(REV13_RTL_DIR) $(LP_SRC)/rtl
	@echo "lp: applying $(LP_PATCH)"
	@patch -d $(LP_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(LP_PATCH) \
	  || { echo "lp: FAIL $(LP_PATCH) does not apply to release 1.3's RTL"; rm -rf $(LP_SRC)/rtl; exit 1; }
	@touch $@


# Synthesis of the tile with no enable wide enough for a gate, which the synthesis script must stop on
LP_GATE_FAULT := build/lp/gate_fault
.PHONY: synth-gate-fault
synth-gate-fault: $(LP_ACTIVITY)/tile.vcd
	@mkdir -p $(LP_GATE_FAULT)
	@echo "synthesis: tile with no enable of $(SYNTH_GATE_MIN_BITS)000 bits or more"
	@if SYNTH_DIR=$(LP_GATE_FAULT) SYNTH_SDC=$(SDC_FILE) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS)000 \
	    $(call synth_tool,$(LP_GATE_FAULT)) > $(LP_GATE_FAULT)/synth.log 2>&1; then \
	  echo "synthesis: a netlist without gates passed"; exit 1; fi
	@grep -h "synthesis: no $(SYNTH_GATE_CELL) inserted" $(LP_GATE_FAULT)/synth.log
	@echo "synthesis: the build without gates stopped, as it must"

endif

# Power and enable tables of the low-power build's sign-off runs
LP_SIGNOFF_TILE := build/signoff/tile_lp
LP_SIGNOFF_CLUSTER := build/signoff/cluster_lp
.PHONY: lp-power-table
lp-power-table:
	@python3 scripts/power_table.py --report $(LP_SIGNOFF_TILE)/report.json --instances $(LP_SIGNOFF_TILE)/power/instances.tsv
	@python3 scripts/power_table.py --report $(LP_SIGNOFF_CLUSTER)/report.json \
	  --instances $(LP_SIGNOFF_CLUSTER)/power/instances.tsv
	@python3 scripts/enable_table.py --registers build/lp/tile/synth/registers.tsv \
	  --activity $(LP_SIGNOFF_TILE)/activity/activity.tcl

# The low-power build from a clean checkout: release 1.2's layouts rebuilt and held to their digests beside the
# low-power layouts, then the low-power sign-off at both levels with the release bars, its own checks, hand-off and
# read-back. The two layout builds run side by side as two make calls, each in order.
LP_OWN_CHECKS := check-tile tile-slack-table scan-shift scan-shift-fault scan-shift-gate-fault divider-phase reset-x \
  reset-x-gates reset-x-gates-fault cluster-flat-timing cluster-model-timing cluster-clock-checks spare-check \
  grade-abstract grade-abstract-fault gate-balance gate-balance-fault lp-rtl-lockstep lp-rtl-lockstep-fault vt-table \
  lp-power-table synth-gate-fault
.PHONY: release-lp lp-layouts
release-lp:
	@$(MAKE) --no-print-directory eco-src rev13-src
	@$(MAKE) --no-print-directory GRADE=lp lp-src
	@mkdir -p build
	@$(MAKE) --no-print-directory rev12-layouts > build/rev12_layouts.log 2>&1 & \
	  $(MAKE) --no-print-directory lp-layouts || status=$$?; \
	  wait $$! || status=$$?; echo "release 1.2 layouts:"; cat build/rev12_layouts.log; exit $${status:-0}
	@$(MAKE) --no-print-directory GRADE=lp OWN_CHECKS="$(LP_OWN_CHECKS)" release-changed

lp-layouts:
	@$(MAKE) --no-print-directory GRADE=lp tile cluster-tile-views cluster cluster-views
