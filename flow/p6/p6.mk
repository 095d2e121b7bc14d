# Six-processor derivative: its sources, and the settings and targets that only its make call takes

# Sources of the derivative: release 1.3 RTL and bench, with the RTL patch, the end of the sustained workload
# (flow/p6/tb_end.patch, which the sustained power analysis of the released builds takes too) and the bench patch
P6_SRC := build/p6/src
P6_PATCHES := flow/p6/rtl.patch flow/p6/tb_end.patch flow/p6/tb.patch
.PHONY: p6-src
p6-src: $(P6_SRC)/patched

# Hash the patches and the sources they apply to, and rewrite the stamp only when one changes in content
$(P6_SRC)/inputs: FORCE
	@mkdir -p $(@D)
	@[ -e $(REV13_SRC)/patched ] || { echo "p6: run make rev13-src first"; exit 1; }
	@sha256sum $(P6_PATCHES) $(sort $(wildcard $(REV13_RTL_DIR)/* $(REV13_TB_DIR)/*.sv $(REV13_TB_DIR)/*.svh)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "p6: patches or sources changed"; fi

# Copy and patch; a hunk that does not match exactly fails the target and leaves no copy behind
$(P6_SRC)/patched: $(P6_SRC)/inputs
	@rm -rf $(P6_SRC)/rtl $(P6_SRC)/tb $@
	@cp -r $(REV13_RTL_DIR) $(P6_SRC)/rtl
	@cp -r $(REV13_TB_DIR) $(P6_SRC)/tb
	@for patch in $(P6_PATCHES); do \
	  echo "p6: applying $$patch"; \
	  if ! patch -d $(P6_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch; then \
	    echo "p6: FAIL $$patch does not apply to release 1.3's sources"; rm -rf $(P6_SRC)/rtl $(P6_SRC)/tb; exit 1; \
	  fi; \
	done
	@touch $@

# Settings and stage inputs that only the derivative's make call takes
ifeq ($(GRADE),p6)
# Cluster stages follow the derivative's own design scripts too
$(CLUSTER_RESULTS)/2_floorplan.odb: flow/p6/cluster/floorplan.tcl $(CLUSTER_PINS)
$(CLUSTER_RESULTS)/4_1_gplace.odb: flow/p6/cluster/scan.tcl flow/lib/spare_neighbors.tcl
$(CLUSTER_RESULTS)/3_pdn.odb: flow/p6/cluster/pdn.tcl

# Release 1.2's own checks with the derivative's block names: copies of the held scripts and benches, made in the
# build with lec_tile and lec_cluster renamed, and nothing else changed
P6_TESTS := $(P6_BUILD)/tests
P6_RENAMED := tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv tests/reset_x/reset_x.py \
  tests/reset_x/reset_x_tb.sv tests/divider_phase/divider_phase.py tests/divider_phase/divider_phase_tb.sv \
  scripts/vt_table.py
$(P6_TESTS)/%: %
	@mkdir -p $(@D)
	@sed -e 's/\blec_tile\b/lec_tile_p6/g; s/\blec_cluster\b/lec_cluster_p6/g' \
	  -e 's/"lec_" + args.level/"lec_" + args.level + "_p6"/' $< > $@
.PHONY: p6-renamed
p6-renamed: $(addprefix $(P6_TESTS)/,$(P6_RENAMED))

override SCAN_SHIFT_BUILD := $(P6_BUILD)/scan_shift
scan_shift = python3 $(P6_TESTS)/tests/scan_shift/scan_shift.py --level $(1) --netlist $(2) \
  $(if $(3),--tile-netlist $(3)) --cells $(SCAN_SHIFT_CELLS) --models $(4) \
  --bench $(P6_TESTS)/tests/scan_shift/scan_shift_tb.sv --simulator $(SCAN_SHIFT_SIM) --bits $(SCAN_SHIFT_BITS) \
  --margin $(SCAN_SHIFT_MARGIN) --seed $(SCAN_SHIFT_SEED) --out $(5)
scan-shift-tile scan-shift-cluster scan-shift-fault: p6-renamed

override RESET_X_BUILD := $(P6_BUILD)/reset_x
override RESET_X_BENCH := $(P6_TESTS)/tests/reset_x/reset_x_tb.sv
reset_x = python3 $(P6_TESTS)/tests/reset_x/reset_x.py --bench $(RESET_X_BENCH) --simulator $(RESET_X_SIM) \
  --cells $(RESET_X_GATE) --models $(RESET_X_MODELS) --idle $(RESET_X_IDLE)
reset-x reset-x-fault: p6-renamed

override DIVIDER_PHASE_BUILD := $(P6_BUILD)/divider_phase
override DIVIDER_PHASE_BENCH := $(P6_TESTS)/tests/divider_phase/divider_phase_tb.sv
divider_phase = python3 $(P6_TESTS)/tests/divider_phase/divider_phase.py --bench $(DIVIDER_PHASE_BENCH) \
  --simulator $(DIVIDER_PHASE_SIM) --models $(DIVIDER_PHASE_MODELS) --window $(DIVIDER_PHASE_WINDOW) \
  --shift $(DIVIDER_PHASE_SHIFT) --seed $(DIVIDER_PHASE_SEED)
divider-phase-rtl divider-phase-netlist: p6-renamed

# Register map of the hand-off: the specification's table with the derivative's reset values of TILE_INFO and INFO
override REGMAP_DOC := $(P6_BUILD)/interface.rst
$(REGMAP_DOC): doc/interface.rst flow/p6/regmap_doc.pl
	@mkdir -p $(@D)
	@perl flow/p6/regmap_doc.pl < $< > $@.new
	@mv $@.new $@
regmap: $(REGMAP_DOC)

# Cells and area by threshold-voltage class, tile and cluster, from the final netlists
.PHONY: p6-vt-table
p6-vt-table: p6-renamed
	@mkdir -p $(P6_BUILD)/paths
	@python3 $(P6_TESTS)/scripts/vt_table.py --lefs $(SC_LEFS) --tile $(TILE_RESULTS)/$(FINAL_STAGE).v \
	  --cluster $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v --out $(P6_BUILD)/paths/vt_table.tsv

# Window loop paths by class at placement, slow corner (design review W1)
LOOP_STAGE ?= 4_2_place
LOOP_SLACK_LIMIT ?= 200
export LOOP_STAGE LOOP_SLACK_LIMIT
.PHONY: loop-paths
loop-paths: $(TILE_RESULTS)/$(LOOP_STAGE).odb
	@$(MAKE) --no-print-directory tile-run SCRIPT=scripts/loop_paths.tcl > /dev/null
	@grep '^loop: [0-9]\|^loop: [a-z_]* *\(worst\|none\|write side\)' $(TILE_LOGS)/run_loop_paths.log
endif

# The derivative's cluster floorplan against the requirements: 1.6:1, two rows of four tiles beside the band,
# channels at most 12 um; and the same check on a copy with one tile moved 8 um east, which it must fail
OUTLINE_STAGE ?= $(CLUSTER_FINAL)
OUTLINE_ASPECT := 1.6
OUTLINE_CHANNEL_MAX := 12
export OUTLINE_ASPECT OUTLINE_CHANNEL_MAX
.PHONY: cluster-outline cluster-outline-fault
cluster-outline:
	@$(cluster_env) OUTLINE_STAGE=$(OUTLINE_STAGE) $(PNR_TOOL) scripts/cluster_outline.tcl \
	  > $(CLUSTER_LOGS)/outline.log 2>&1 || { grep '^outline:' $(CLUSTER_LOGS)/outline.log; tail -3 $(CLUSTER_LOGS)/outline.log; exit 1; }
	@grep '^outline:' $(CLUSTER_LOGS)/outline.log

cluster-outline-fault:
	@mkdir -p $(CLUSTER_BUILD)/fault
	@$(cluster_env) OUTLINE_STAGE=$(OUTLINE_STAGE) FAULT_DIR=$(CLUSTER_BUILD)/fault $(PNR_TOOL) \
	  tests/cases/cluster_outline/move_tile.tcl > $(CLUSTER_LOGS)/outline_damage.log 2>&1 \
	  || { tail -5 $(CLUSTER_LOGS)/outline_damage.log; exit 1; }
	@if $(cluster_env) RESULTS_DIR=$(CLUSTER_BUILD)/fault OUTLINE_STAGE=$(OUTLINE_STAGE) $(PNR_TOOL) \
	    scripts/cluster_outline.tcl > $(CLUSTER_LOGS)/outline_fault.log 2>&1; then \
	  echo "outline: the check passed a cluster with a tile moved"; exit 1; fi
	@grep '^outline: FAIL' $(CLUSTER_LOGS)/outline_fault.log
	@echo "outline: the cluster with a tile moved failed, as it must"

# The derivative's cluster pins on release 1.2's sides and in its order, from the final DEF; and the same check with
# clk_ring moved below the other west pins, which it must fail
CLUSTER_PIN_TABLE := $(CLUSTER_BUILD)/pins.tsv
pin_order = python3 scripts/pin_order.py --reference $(CLUSTER_PINS) --reference-die $(CLUSTER_PINS_WIDTH) $(CLUSTER_PINS_HEIGHT) \
  --layout $(1) --layout-die $(CLUSTER_DIE)
.PHONY: cluster-pin-order cluster-pin-order-fault
cluster-pin-order:
	@python3 scripts/def_pins.py --def $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).def --out $(CLUSTER_PIN_TABLE) \
	  --title "Signal pins of the six-processor cluster, written by make cluster-pin-order from its final DEF"
	@$(call pin_order,$(CLUSTER_PIN_TABLE))

cluster-pin-order-fault:
	@sed -f tests/cases/pin_order/clk_ring_low.sed $(CLUSTER_PIN_TABLE) > $(CLUSTER_PIN_TABLE).fault
	@! cmp -s $(CLUSTER_PIN_TABLE) $(CLUSTER_PIN_TABLE).fault || { echo "pin order: the case left the table as it was"; exit 1; }
	@if $(call pin_order,$(CLUSTER_PIN_TABLE).fault); then echo "pin order: the check passed a moved pin"; exit 1; fi
	@echo "pin order: the table with clk_ring moved failed, as it must"

# The derivative from a clean checkout: release 1.2's layouts rebuilt and held to their digests beside the
# derivative's layouts, then its sign-off at both levels with the release bars, its own checks, hand-off and
# read-back. The two layout builds run side by side as two make calls, each in order.
P6_OWN_CHECKS := check-tile check-tile-fault tile-slack-table scan-shift scan-shift-fault divider-phase reset-x \
  cluster-flat-timing cluster-model-timing cluster-clock-checks spare-check p6-vt-table loop-paths cluster-outline \
  cluster-outline-fault cluster-pin-order cluster-pin-order-fault
.PHONY: release-p6 p6-layouts
release-p6:
	@$(MAKE) --no-print-directory eco-src rev13-src
	@$(MAKE) --no-print-directory p6-src
	@mkdir -p build
	@$(MAKE) --no-print-directory rev12-layouts > build/rev12_layouts.log 2>&1 & \
	  $(MAKE) --no-print-directory p6-layouts || status=$$?; \
	  wait $$! || status=$$?; echo "release 1.2 layouts:"; cat build/rev12_layouts.log; exit $${status:-0}
	@$(MAKE) --no-print-directory GRADE=p6 OWN_CHECKS="$(P6_OWN_CHECKS)" release-changed

p6-layouts:
	@$(MAKE) --no-print-directory GRADE=p6 tile cluster-tile-views cluster cluster-views
