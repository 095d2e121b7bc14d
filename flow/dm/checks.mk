# Deep-memory derivative: own checks, hand-off and release

DM_BUILD ?= build/dm
DM_MODELS := $(DM_SRC)/tb/models
DM_SRAM_MODEL := $(DM_MODELS)/fakeram7_2048x39.v

# Release 1.2's layouts, the drop-in's reference, as rev12-layouts rebuilds them and final-check holds them. The
# tile's abstract is made from the held DEF's database, which carries no digest of its own.
DM_REFERENCE_CLUSTER_DEF := $(METAL_CLUSTER_BUILD)/results/$(METAL_CLUSTER_STAGE).def
DM_REFERENCE_TILE_DEF := $(METAL_TILE_BUILD)/results/$(METAL_TILE_STAGE).def
DM_REFERENCE_TILE_LEF := $(METAL_TILE_BUILD)/results/lec_tile.lef

# Stop unless a reference layout equals its recorded digest
define dm_reference_held
	@grep -F '  $(1)' $(METAL_FINAL_DIGESTS) | sha256sum --quiet -c - > /dev/null 2>&1 \
	  || { echo "pins equal: FAIL, $(1) is not release 1.2's, as $(METAL_FINAL_DIGESTS) holds it (make rev12-layouts)"; exit 1; }
	@echo "pins equal: reference $(1) equals its recorded digest"
endef

ifeq ($(GRADE),dm)

# Release 1.2's own checks with the derivative's block names: copies of the held scripts and benches, made in the
# build with lec_tile and lec_cluster renamed, and nothing else changed
DM_TESTS := $(DM_BUILD)/tests
DM_RENAMED := tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv tests/divider_phase/divider_phase.py \
  tests/divider_phase/divider_phase_tb.sv scripts/vt_table.py
dm_rename = sed -e 's/\blec_tile\b/lec_tile_dm/g; s/\blec_cluster\b/lec_cluster_dm/g' \
  -e 's/"lec_" + args.level/"lec_" + args.level + "_dm"/'
$(DM_TESTS)/%: %
	@mkdir -p $(@D)
	@$(dm_rename) $< > $@

# The reset check renamed too, and its bench given the memory handshake of every tile and the end of the sweep
# after the core reset (scripts/reset_x_sweep.pl), so 64 signals in place of 48
DM_RESET_X := $(DM_TESTS)/reset_x
$(DM_RESET_X)/reset_x_tb.sv: tests/reset_x/reset_x_tb.sv scripts/reset_x_sweep.pl
	@mkdir -p $(@D)
	@$(dm_rename) $< | perl scripts/reset_x_sweep.pl > $@.new
	@mv $@.new $@
$(DM_RESET_X)/reset_x.py: tests/reset_x/reset_x.py
	@mkdir -p $(@D)
	@$(dm_rename) -e 's/^SIGNALS = 48$$/SIGNALS = 64/' $< > $@.new
	@grep -q '^SIGNALS = 64$$' $@.new || { echo "reset x: no SIGNALS = 48 in $<"; exit 1; }
	@mv $@.new $@

.PHONY: dm-renamed
dm-renamed: $(addprefix $(DM_TESTS)/,$(DM_RENAMED)) $(DM_RESET_X)/reset_x_tb.sv $(DM_RESET_X)/reset_x.py

# Models of the SRAMs: the bench's copies, with the emulated memories on the new SRAM
DM_SIM_MODELS := $(DM_MODELS)/fakeram_256x128.v $(DM_MODELS)/fakeram_256x64.v $(DM_SRAM_MODEL)
dm_models = $(patsubst tb/models/%,$(DM_MODELS)/%,$(patsubst tb/models/fakeram_256x64.v,$(DM_SRAM_MODEL),$(1)))

# Scan shift
override SCAN_SHIFT_BUILD := $(DM_BUILD)/scan_shift
scan_shift = python3 $(DM_TESTS)/tests/scan_shift/scan_shift.py --level $(1) --netlist $(2) \
  $(if $(3),--tile-netlist $(3)) --cells $(SCAN_SHIFT_CELLS) --models $(call dm_models,$(4)) \
  --bench $(DM_TESTS)/tests/scan_shift/scan_shift_tb.sv --simulator $(SCAN_SHIFT_SIM) --bits $(SCAN_SHIFT_BITS) \
  --margin $(SCAN_SHIFT_MARGIN) --seed $(SCAN_SHIFT_SEED) --out $(5)
scan-shift-tile scan-shift-cluster scan-shift-fault: dm-renamed

# Four-state reset simulation with every SRAM's contents unknown. A sweep of 2048 net cycles (4096 clk_core cycles)
# follows the core reset, so the run idles 4600 cycles where release 1.2's idles 400: the sweep, then release
# 1.2's 400 cycles after it with 100 to spare. The bench fails a run that ends before every tile's request buffer
# is ready.
override RESET_X_BUILD := $(DM_BUILD)/reset_x
override RESET_X_BENCH := $(DM_RESET_X)/reset_x_tb.sv
override RESET_X_MODELS := $(DM_SIM_MODELS)
override RESET_X_IDLE := 4600
reset_x = python3 $(DM_RESET_X)/reset_x.py --bench $(RESET_X_BENCH) --simulator $(RESET_X_SIM) \
  --cells $(RESET_X_GATE) --models $(RESET_X_MODELS) --idle $(RESET_X_IDLE)
reset-x reset-x-fault: dm-renamed dm-sram-models

# The models must leave every word unknown at the start, so none may set its array in an initial block or load it
# from a file
DM_SRAM_MODELS_CHECKED ?= $(DM_SIM_MODELS)
.PHONY: dm-sram-models dm-sram-models-fault
dm-sram-models:
	@for model in $(DM_SRAM_MODELS_CHECKED); do \
	  [ -f $$model ] || { echo "sram models: FAIL, no model $$model"; exit 1; }; \
	  if grep -nE '^\s*initial\b|\$$readmem' $$model; then \
	    echo "sram models: FAIL, $$model gives its words a value at the start"; exit 1; fi; \
	done
	@echo "sram models: PASS, $(words $(DM_SRAM_MODELS_CHECKED)) models start with every word unknown"

# The same check on a copy of the new SRAM's model that fills its words with zeros, which it must fail
DM_SRAM_FAULT := $(DM_BUILD)/sram_models/fault
dm-sram-models-fault:
	@mkdir -p $(DM_SRAM_FAULT)
	@perl -0777 -pe 's/(\nendmodule)/\n  initial for (int k = 0; k < 2048; k++) mem[k] = 0;$$1/ or die "no endmodule\n"' \
	  $(DM_SRAM_MODEL) > $(DM_SRAM_FAULT)/$(notdir $(DM_SRAM_MODEL))
	@if $(MAKE) --no-print-directory dm-sram-models DM_SRAM_MODELS_CHECKED=$(DM_SRAM_FAULT)/$(notdir $(DM_SRAM_MODEL)) \
	    > $(DM_SRAM_FAULT).log 2>&1; then cat $(DM_SRAM_FAULT).log; echo "sram models: the check passed a filled model"; exit 1; fi
	@grep "^sram models: FAIL" $(DM_SRAM_FAULT).log
	@echo "sram models: the filled model failed, as it must"

# The reset check on a copy of the cluster with tile 5's memory request ready unknown, which it must fail both
# as an unknown signal and as a sweep that never ends
DM_RESET_X_FAULT := $(RESET_X_BUILD)/ready_fault
.PHONY: dm-reset-x-fault
dm-reset-x-fault: dm-renamed dm-sram-models
	@mkdir -p $(DM_RESET_X_FAULT)
	@echo "reset x: cluster with tile 5's memory request ready unknown"
	@perl -0777 -pe 's/\.mem_req_ready\s*\(mem_req_ready\[5\]\)/.mem_req_ready (1\x27bx)/ or die "no ready of tile 5\n"' \
	  $(RTL_DIR)/lec_cluster.sv > $(DM_RESET_X_FAULT)/lec_cluster.sv
	@if $(reset_x) --out $(DM_RESET_X_FAULT)/run \
	    --sources $(filter-out $(RTL_DIR)/lec_cluster.sv,$(RESET_X_RTL)) $(DM_RESET_X_FAULT)/lec_cluster.sv \
	    | tee $(DM_RESET_X_FAULT)/run.log; then echo "reset x: the check passed an unknown request ready"; exit 1; fi
	@grep -q 'u_tile_5.mem_req_ready  *never .* FAIL' $(DM_RESET_X_FAULT)/run.log
	@grep -q 'memory request ready of some tile is still 0 or unknown' $(DM_RESET_X_FAULT)/run.log
	@echo "reset x: the damaged cluster failed, as it must"

# Divider phase
override DIVIDER_PHASE_BUILD := $(DM_BUILD)/divider_phase
override DIVIDER_PHASE_BENCH := $(DM_TESTS)/tests/divider_phase/divider_phase_tb.sv
override DIVIDER_PHASE_MODELS := $(DM_SIM_MODELS)
divider_phase = python3 $(DM_TESTS)/tests/divider_phase/divider_phase.py --bench $(DIVIDER_PHASE_BENCH) \
  --simulator $(DIVIDER_PHASE_SIM) --models $(DIVIDER_PHASE_MODELS) --window $(DIVIDER_PHASE_WINDOW) \
  --shift $(DIVIDER_PHASE_SHIFT) --seed $(DIVIDER_PHASE_SEED)
divider-phase-rtl divider-phase-netlist divider-phase-fault: dm-renamed

# Register map of the hand-off: the specification's table with node 8's rows of the derivative
override REGMAP_DOC := $(DM_BUILD)/interface.rst
$(REGMAP_DOC): doc/interface.rst scripts/dm_regmap_doc.py
	@mkdir -p $(@D)
	@python3 scripts/dm_regmap_doc.py --doc $< --out $@.new
	@mv $@.new $@
regmap: $(REGMAP_DOC)

# The substitution on two damaged copies of the specification, which it must refuse: release 1.2's reserved
# row of node 8 cut short, and the derivative's table leaving register 10 out
DM_REGMAP_FAULT := $(DM_BUILD)/regmap_fault
.PHONY: dm-regmap-fault
dm-regmap-fault:
	@mkdir -p $(DM_REGMAP_FAULT)
	@for case in reserved_short memory_gap; do \
	  sed -f tests/cases/regmap_dm/$$case.sed doc/interface.rst > $(DM_REGMAP_FAULT)/$$case.rst; \
	  ! cmp -s doc/interface.rst $(DM_REGMAP_FAULT)/$$case.rst || { echo "regmap dm: the case $$case left the text as it was"; exit 1; }; \
	  echo "regmap dm: damaged case $$case"; \
	  if python3 scripts/dm_regmap_doc.py --doc $(DM_REGMAP_FAULT)/$$case.rst --out $(DM_REGMAP_FAULT)/$$case.out \
	      > $(DM_REGMAP_FAULT)/$$case.log 2>&1; then echo "regmap dm: the case $$case was substituted"; exit 1; fi; \
	  grep "FAIL" $(DM_REGMAP_FAULT)/$$case.log; \
	done
	@grep -q "0 rows node 8, register 3 to 63" $(DM_REGMAP_FAULT)/reserved_short.log
	@grep -q "registers 1 to 63 exactly once" $(DM_REGMAP_FAULT)/memory_gap.log
	@echo "regmap dm: both damaged copies stopped the substitution, as they must"

# Cells and area by threshold-voltage class, tile and cluster, from the final netlists
.PHONY: dm-vt-table
dm-vt-table: dm-renamed
	@mkdir -p $(DM_BUILD)/paths
	@python3 $(DM_TESTS)/scripts/vt_table.py --lefs $(SC_LEFS) --tile $(TILE_RESULTS)/$(FINAL_STAGE).v \
	  --cluster $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v --out $(DM_BUILD)/paths/vt_table.tsv

# The drop-in: the cluster's die and every signal pin's side, order, layer and shape equal to release 1.2's final
# DEF, exactly
DM_PINS := $(DM_BUILD)/pins
.PHONY: cluster-pins-equal cluster-pins-equal-fault tile-pins-equal tile-pins-equal-fault
cluster-pins-equal:
	$(call dm_reference_held,$(DM_REFERENCE_CLUSTER_DEF))
	@python3 scripts/pins_equal.py --reference $(DM_REFERENCE_CLUSTER_DEF) --layout $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).def

# The same check on a copy with clk_ring 0.144 um north, still on its side and in its order, which it must fail
cluster-pins-equal-fault:
	@mkdir -p $(DM_PINS)
	@perl -0777 -p tests/cases/pins_equal/clk_ring_north.pl $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).def \
	  > $(DM_PINS)/clk_ring_north.def
	@if python3 scripts/pins_equal.py --reference $(DM_REFERENCE_CLUSTER_DEF) --layout $(DM_PINS)/clk_ring_north.def \
	    > $(DM_PINS)/clk_ring_north.log; then cat $(DM_PINS)/clk_ring_north.log; \
	  echo "pins equal: the check passed a moved pin"; exit 1; fi
	@grep "FAIL: clk_ring" $(DM_PINS)/clk_ring_north.log
	@echo "pins equal: the cluster with clk_ring moved failed, as it must"

# The tile's outline and every pin's direction, use, layers and shapes equal to release 1.2's abstract, compared
# under the derivative's block name
$(DM_PINS)/lec_tile_rev12.lef: $(DM_REFERENCE_TILE_LEF) FORCE
	$(call dm_reference_held,$(DM_REFERENCE_TILE_DEF))
	@mkdir -p $(@D)
	@sed -e 's/^\(MACRO\|END\) lec_tile$$/\1 lec_tile_dm/' $< > $@.new
	@grep -q '^MACRO lec_tile_dm$$' $@.new || { echo "pins equal: no macro lec_tile in $<"; exit 1; }
	@mv $@.new $@
tile-pins-equal: $(DM_PINS)/lec_tile_rev12.lef
	@python3 scripts/lef_compare.py --before $< --after $(TILE_RESULTS)/$(DESIGN).lef --macro $(DESIGN)

# The same check on a copy with one pin shape moved, which it must fail
tile-pins-equal-fault: $(DM_PINS)/lec_tile_rev12.lef
	@sed -f tests/cases/lef_compare/moved_pin.sed $(TILE_RESULTS)/$(DESIGN).lef > $(DM_PINS)/moved_pin.lef
	@! cmp -s $(TILE_RESULTS)/$(DESIGN).lef $(DM_PINS)/moved_pin.lef || { echo "pins equal: the case moved no pin"; exit 1; }
	@if python3 scripts/lef_compare.py --before $< --after $(DM_PINS)/moved_pin.lef --macro $(DESIGN); then \
	  echo "pins equal: the abstract comparison passed a moved pin"; exit 1; fi
	@echo "pins equal: the tile with a moved pin failed, as it must"

# The cluster's outline, tiles, channels and band, by release 1.2's check with the SRAM pattern widened to the new
# macro's name, fakeram7_2048x39; the copy is made in the build and changes nothing else
DM_OUTLINE_SCRIPT := $(DM_TESTS)/scripts/cluster_outline.tcl
$(DM_OUTLINE_SCRIPT): scripts/cluster_outline.tcl
	@mkdir -p $(@D)
	@sed -e 's/string match fakeram_\* /string match fakeram* /' $< > $@.new
	@grep -q 'string match fakeram\* ' $@.new || { echo "outline: no SRAM pattern in $<"; exit 1; }
	@mv $@.new $@

.PHONY: dm-cluster-outline dm-cluster-outline-fault
dm-cluster-outline: $(DM_OUTLINE_SCRIPT)
	@$(cluster_env) OUTLINE_STAGE=$(OUTLINE_STAGE) $(PNR_TOOL) $(DM_OUTLINE_SCRIPT) \
	  > $(CLUSTER_LOGS)/outline.log 2>&1 || { grep '^outline:' $(CLUSTER_LOGS)/outline.log; tail -3 $(CLUSTER_LOGS)/outline.log; exit 1; }
	@grep '^outline:' $(CLUSTER_LOGS)/outline.log

# The same check on a copy with one tile moved 8 um east, which it must fail
dm-cluster-outline-fault: $(DM_OUTLINE_SCRIPT)
	@mkdir -p $(CLUSTER_BUILD)/fault
	@$(cluster_env) OUTLINE_STAGE=$(OUTLINE_STAGE) FAULT_DIR=$(CLUSTER_BUILD)/fault $(PNR_TOOL) \
	  tests/cases/cluster_outline/move_tile.tcl > $(CLUSTER_LOGS)/outline_damage.log 2>&1 \
	  || { tail -5 $(CLUSTER_LOGS)/outline_damage.log; exit 1; }
	@if $(cluster_env) RESULTS_DIR=$(CLUSTER_BUILD)/fault OUTLINE_STAGE=$(OUTLINE_STAGE) $(PNR_TOOL) \
	    $(DM_OUTLINE_SCRIPT) > $(CLUSTER_LOGS)/outline_fault.log 2>&1; then \
	  echo "outline: the check passed a cluster with a tile moved"; exit 1; fi
	@grep '^outline: FAIL' $(CLUSTER_LOGS)/outline_fault.log
	@echo "outline: the cluster with a tile moved failed, as it must"

# Hand-off constraints: release 1.2's tile modes and the derivative's cluster modes, whose SRAM derate names the new
# macro
override HANDOFF_SDC_FILES := constraints/tile_func.sdc constraints/tile_shift.sdc $(CLUSTER_SDC) $(CLUSTER_SHIFT_SDC) \
  constraints/cluster_integration.sdc

# Names that the release reads from the derivative's settings
.PHONY: dm-release-names
dm-release-names:
	@[ "$(DESIGN) $(CLUSTER_DESIGN) $(SIGNOFF_TILE) $(SIGNOFF_CLUSTER)" = \
	  "lec_tile_dm lec_cluster_dm signoff/tile_dm.toml signoff/cluster_dm.toml" ] \
	  || { echo "release dm: FAIL, the settings give $(DESIGN) $(CLUSTER_DESIGN) $(SIGNOFF_TILE) $(SIGNOFF_CLUSTER)"; exit 1; }
	@case "$(TILE_BUILD) $(CLUSTER_BUILD) $(HANDOFF) $(READBACK)" in *build/eco*|*build/tile*|*build/cluster*) \
	  echo "release dm: FAIL, a folder of release 1.2 in $(TILE_BUILD) $(CLUSTER_BUILD) $(HANDOFF) $(READBACK)"; exit 1;; esac
	@echo "release dm: blocks $(DESIGN) and $(CLUSTER_DESIGN), builds $(TILE_BUILD) and $(CLUSTER_BUILD)"
endif

# The derivative from a clean checkout: release 1.2's layouts rebuilt and held to their digests beside the
# derivative's layouts, then its sign-off at both levels with the release bars, its own checks, hand-off and
# read-back. The two layout builds run side by side as two make calls, each in order.
DM_OWN_CHECKS := check-tile check-tile-fault tile-slack-table scan-shift scan-shift-fault divider-phase \
  dm-sram-models dm-sram-models-fault reset-x reset-x-fault dm-reset-x-fault cluster-flat-timing cluster-model-timing \
  cluster-clock-checks spare-check dm-vt-table dm-regmap-fault tile-pins-equal tile-pins-equal-fault \
  cluster-pins-equal cluster-pins-equal-fault dm-cluster-outline dm-cluster-outline-fault
.PHONY: release-dm dm-layouts
release-dm:
	@$(MAKE) --no-print-directory eco-src rev13-src
	@$(MAKE) --no-print-directory dm-src
	@$(MAKE) --no-print-directory GRADE=dm dm-release-names
	@mkdir -p build
	@$(MAKE) --no-print-directory rev12-layouts > build/rev12_layouts.log 2>&1 & \
	  $(MAKE) --no-print-directory dm-layouts || status=$$?; \
	  wait $$! || status=$$?; echo "release 1.2 layouts:"; cat build/rev12_layouts.log; exit $${status:-0}
	@$(MAKE) --no-print-directory GRADE=dm OWN_CHECKS="$(DM_OWN_CHECKS)" release-changed

dm-layouts:
	@$(MAKE) --no-print-directory GRADE=dm tile cluster-tile-views cluster cluster-views
