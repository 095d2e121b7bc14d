# Hand-off views and the whole sign-off

HANDOFF := build/handoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_SDC_FILES ?= $(sort $(wildcard $(HANDOFF_SDC_DIR)/*.sdc) constraints/cluster_integration.sdc)
# Written mode of each resolved file
HANDOFF_MODES := tile_func tile_shift cluster_func cluster_shift
HANDOFF_MODE_tile_func = $(HANDOFF_SDC_DIR)/tile_func.sdc
HANDOFF_MODE_tile_shift = $(HANDOFF_SDC_DIR)/tile_shift.sdc
HANDOFF_MODE_cluster_func = $(CLUSTER_SDC)
HANDOFF_MODE_cluster_shift = $(CLUSTER_SHIFT_SDC)
SIGNOFF := signoff

.PHONY: handoff handoff-readback handoff-readback-fault tile-picture cluster-picture signoff signoff-tile \
  signoff-cluster own-checks

# Constraints of one cluster mode with the port budgets resolved on the final layout
define cluster_sdc
	@$(cluster_env) FINAL_STAGE=$(CLUSTER_FINAL) HANDOFF_MODE_SDC=$(2) \
	  HANDOFF_SDC=$(HANDOFF)/constraints/resolved/cluster_$(1).sdc $(PNR_TOOL) $(FLOW_LIB)/handoff_sdc.tcl \
	  > $(CLUSTER_LOGS)/handoff_sdc_$(1).log 2>&1 || { tail -20 $(CLUSTER_LOGS)/handoff_sdc_$(1).log; exit 1; }
endef

# Collect the hand-off views of both levels. HANDOFF_BUILD names what is brought up to date first; empty, the
# views are collected from the builds as they stand.
HANDOFF_BUILD ?= tile tile-slack-table cluster-tile-views cluster cluster-flat-timing cluster-model-timing cluster-views \
  spare-check
CLUSTER_MODEL_PAIRS ?= $(CLUSTER_BUILD)/model
handoff: $(HANDOFF_BUILD)
	@echo "handoff: collecting views in $(HANDOFF)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/tile $(HANDOFF)/cluster $(HANDOFF)/constraints/resolved
	@for view in gds lef; do cp $(TILE_RESULTS)/$(DESIGN).$$view $(HANDOFF)/tile/; done
	@for corner in slow typical fast; do cp $(TILE_RESULTS)/$(DESIGN)_$$corner.lib $(HANDOFF)/tile/; done
	@for view in v def spef; do cp $(TILE_RESULTS)/$(FINAL_STAGE).$$view $(HANDOFF)/tile/$(DESIGN).$$view; done
	@cp $(CLUSTER_RESULTS)/$(CLUSTER_DESIGN).gds $(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN).lef $(HANDOFF)/cluster/
	@for corner in $(CLUSTER_VIEW_CORNERS); do cp $(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN)_$$corner.lib $(HANDOFF)/cluster/; done
	@for view in v def spef; do cp $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).$$view $(HANDOFF)/cluster/$(CLUSTER_DESIGN).$$view; done
	@cp $(HANDOFF_SDC_FILES) $(HANDOFF)/constraints/
	$(call tile_stage,handoff_sdc_func,handoff_sdc,HANDOFF_MODE_SDC=$(HANDOFF_MODE_tile_func) \
	  HANDOFF_SDC=$(HANDOFF)/constraints/resolved/tile_func.sdc)
	$(call tile_stage,handoff_sdc_shift,handoff_sdc,HANDOFF_MODE_SDC=$(HANDOFF_MODE_tile_shift) \
	  HANDOFF_SDC=$(HANDOFF)/constraints/resolved/tile_shift.sdc)
	$(call cluster_sdc,func,$(HANDOFF_MODE_cluster_func))
	$(call cluster_sdc,shift,$(HANDOFF_MODE_cluster_shift))
	@cp $(CLUSTER_FLAT)/slack_table.txt $(HANDOFF)/clock_pairs.txt
	@cp $(TILE_PAIRS)/slack_table.txt $(HANDOFF)/tile/clock_pairs.txt
	@$(MAKE) --no-print-directory regmap REGMAP_OUT=$(HANDOFF)
	@[ -f $(HANDOFF)/register_map.json ] || { echo "handoff: no register map was written"; exit 1; }
	@cp doc/interface.rst $(HANDOFF)/
	@for level in tile cluster; do [ -f $(SPARE_BUILD)/$$level.csv ] || { echo "handoff: no spare list of the $$level"; exit 1; }; \
	  cp $(SPARE_BUILD)/$$level.csv $(HANDOFF)/$$level/spares.csv; done
	@[ -f $(CLUSTER_MODEL_PAIRS)/slack_table.txt ] || \
	  { echo "handoff: no slack table of the cluster's timing model in $(CLUSTER_MODEL_PAIRS)"; exit 1; }
	@cp $(CLUSTER_MODEL_PAIRS)/slack_table.txt $(HANDOFF)/cluster/clock_pairs.txt
	@find $(HANDOFF) -type f | sort

# Read-back of the hand-off views, as an integrator reads them: the abstracts placed in a scratch design, the GDS
# against the abstracts and the plan's outlines, and each timing model against the netlist and parasitics at
# each corner, a session each
READBACK := build/readback
READBACK_TIMING ?= scripts/readback_timing.tcl
READBACK_CORNERS := slow fast
READBACK_LEVELS := tile:$(DESIGN) cluster:$(CLUSTER_DESIGN)
# Frozen outlines, at the origin
PLAN_OUTLINE_tile := $(shell echo $(CORE_SIZE) $(CORE_MARGIN) | awk '{ printf "%.3f %.3f", $$1 + 2 * $$3, $$2 + 2 * $$3 }')
PLAN_OUTLINE_cluster := $(CLUSTER_DIE)
# A model may be pessimistic, but no more than this optimistic on any port
READBACK_OPTIMISM_PS := 10
# tile_id is bounded by a path delay without clock latency into the ring registers, which a model cannot carry
READBACK_UNMODELED := tile_id*
READBACK_FILES := $(foreach view,lef gds v def spef,$(HANDOFF)/tile/$(DESIGN).$(view) \
  $(HANDOFF)/cluster/$(CLUSTER_DESIGN).$(view)) $(foreach corner,$(READBACK_CORNERS),\
  $(HANDOFF)/tile/$(DESIGN)_$(corner).lib $(HANDOFF)/cluster/$(CLUSTER_DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/constraints/resolved/$(mode).sdc)
readback_libs = $(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) \
  $(if $(filter tile,$(2)),$(MACRO_LIBS),$(CLUSTER_MACRO_LIBS) $(HANDOFF)/tile/$(DESIGN)_$(1).lib)

# Time one level at one corner through the model or the netlist: level, design, corner, kind
define readback_timing
	@READBACK_LEVEL=$(1) READBACK_DESIGN=$(2) READBACK_CORNER=$(3) READBACK_KIND=$(4) \
	  READBACK_OUT=$(READBACK)/$(1)_$(4)_$(3).tsv READBACK_NETLIST=$(HANDOFF)/$(1)/$(2).v \
	  READBACK_SPEF=$(HANDOFF)/$(1)/$(2).spef READBACK_MODEL=$(HANDOFF)/$(1)/$(2)_$(3).lib \
	  READBACK_LIBS="$(call readback_libs,$(3),$(1))" READBACK_SDC=$(HANDOFF)/constraints/$(1)_func.sdc \
	  READBACK_INTEGRATION_SDC=$(if $(filter cluster,$(1)),constraints/cluster_integration.sdc) \
	  $(PNR_TOOL) $(READBACK_TIMING) > $(READBACK)/$(1)_$(4)_$(3).log 2>&1 \
	  || { tail -20 $(READBACK)/$(1)_$(4)_$(3).log; exit 1; }
	@grep -h "^readback:" $(READBACK)/$(1)_$(4)_$(3).log | tail -1
endef

# Case values of each resolved file against its written mode: folder of the resolved files, work folder
define readback_case
	@python3 scripts/readback_case.py --out $(2)/case.tsv \
	  --modes $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_MODE_$(mode))=$(1)/$(mode).sdc) \
	  > $(2)/case.log 2>&1 || { cat $(2)/case.log; exit 1; }
	@grep -h "^readback:" $(2)/case.log
endef

# Abstract and GDS sessions: folder, tile LEF, cluster LEF
define readback_layout
	@mkdir -p $(1)
	@READBACK_OUT=$(1)/abstract.tsv READBACK_TECH_LEF=$(TECH_LEF) READBACK_LEFS="$(2) $(3)" \
	  READBACK_DESIGNS="$(DESIGN) $(CLUSTER_DESIGN)" READBACK_PIN_LAYERS="$(PDN_PIN_LAYER) $(CLUSTER_PDN_PIN_LAYER)" \
	  READBACK_DEFS="$(HANDOFF)/tile/$(DESIGN).def $(HANDOFF)/cluster/$(CLUSTER_DESIGN).def" \
	  $(PNR_TOOL) scripts/readback_abstract.tcl > $(1)/abstract.log 2>&1 || { tail -20 $(1)/abstract.log; exit 1; }
	@grep -h "^readback:" $(1)/abstract.log
	@$(KLAYOUT) -zz -r scripts/readback_gds.py -rd gds=$(HANDOFF)/tile/$(DESIGN).gds -rd lef=$(2) -rd design=$(DESIGN) \
	  -rd tech=$(KLAYOUT_TECH) -rd plan="$(PLAN_OUTLINE_tile)" -rd out=$(1)/tile_gds.tsv
	@$(KLAYOUT) -zz -r scripts/readback_gds.py -rd gds=$(HANDOFF)/cluster/$(CLUSTER_DESIGN).gds -rd lef=$(3) \
	  -rd design=$(CLUSTER_DESIGN) -rd tech=$(KLAYOUT_TECH) -rd plan="$(PLAN_OUTLINE_cluster)" -rd out=$(1)/cluster_gds.tsv
endef

handoff-readback: PNR_THREADS := 4
handoff-readback:
	@for file in $(READBACK_FILES); do [ -f $$file ] || { echo "readback: missing $$file; run make handoff"; exit 1; }; done
	@rm -rf $(READBACK)/*.tsv $(READBACK)/*.log $(HANDOFF)/readback.txt
	@echo "readback: abstracts and GDS"
	$(call readback_layout,$(READBACK),$(HANDOFF)/tile/$(DESIGN).lef,$(HANDOFF)/cluster/$(CLUSTER_DESIGN).lef)
	@echo "readback: case values of the resolved constraints"
	$(call readback_case,$(HANDOFF)/constraints/resolved,$(READBACK))
	@echo "readback: timing models"
	$(call readback_timing,tile,$(DESIGN),slow,model)
	$(call readback_timing,tile,$(DESIGN),slow,flat)
	$(call readback_timing,tile,$(DESIGN),fast,model)
	$(call readback_timing,tile,$(DESIGN),fast,flat)
	$(call readback_timing,cluster,$(CLUSTER_DESIGN),slow,model)
	$(call readback_timing,cluster,$(CLUSTER_DESIGN),slow,flat)
	$(call readback_timing,cluster,$(CLUSTER_DESIGN),fast,model)
	$(call readback_timing,cluster,$(CLUSTER_DESIGN),fast,flat)
	@python3 scripts/readback.py --work $(READBACK) --levels $(READBACK_LEVELS) --corners $(READBACK_CORNERS) \
	  --tolerance $(READBACK_OPTIMISM_PS) --unmodeled $(READBACK_UNMODELED) --out $(HANDOFF)/readback.txt

# The layout read-back on a cluster abstract of the wrong size and with a supply pin shape off its pin layer, and
# the case check on resolved constraints without the case value of scan_en, which they must fail
READBACK_FAULT := $(READBACK)/fault
READBACK_FAULT_CASES := lef_size supply_layer
READBACK_FAULT_RESOLVED := $(READBACK_FAULT)/resolved
READBACK_FAULT_CASE_SED := tests/cases/readback/scan_en_case.sed
handoff-readback-fault: PNR_THREADS := 4
handoff-readback-fault:
	@mkdir -p $(READBACK_FAULT)
	@for case in $(READBACK_FAULT_CASES); do \
	  ! sed -f tests/cases/readback/$$case.sed $(HANDOFF)/cluster/$(CLUSTER_DESIGN).lef \
	    | cmp -s - $(HANDOFF)/cluster/$(CLUSTER_DESIGN).lef \
	    || { echo "readback fault: the case $$case left the abstract as it was"; exit 1; }; done
	@sed $(foreach case,$(READBACK_FAULT_CASES),-f tests/cases/readback/$(case).sed) \
	  $(HANDOFF)/cluster/$(CLUSTER_DESIGN).lef > $(READBACK_FAULT)/$(CLUSTER_DESIGN).lef
	@echo "readback fault: cluster abstract with its SIZE changed and an M2 shape on its VDD pin"
	$(call readback_layout,$(READBACK_FAULT),$(HANDOFF)/tile/$(DESIGN).lef,$(READBACK_FAULT)/$(CLUSTER_DESIGN).lef)
	@grep -q "lec_cluster SIZE .* differs from the DEF's die" $(READBACK_FAULT)/abstract.log \
	  || { echo "readback fault: the abstract check passed a wrong SIZE"; exit 1; }
	@grep -q "^verdict.FAIL" $(READBACK_FAULT)/cluster_gds.tsv \
	  || { echo "readback fault: the GDS check passed a wrong SIZE"; exit 1; }
	@grep -q "lec_cluster supply pin VDD has .* on M2, off its pin layer $(CLUSTER_PDN_PIN_LAYER)" \
	  $(READBACK_FAULT)/abstract.log || { echo "readback fault: the abstract check passed a supply pin on M2"; exit 1; }
	@echo "readback fault: the wrong SIZE failed both checks and the M2 supply shape failed the abstract check, as they must"
	@mkdir -p $(READBACK_FAULT_RESOLVED)
	@for mode in $(HANDOFF_MODES); do \
	  sed -f $(READBACK_FAULT_CASE_SED) $(HANDOFF)/constraints/resolved/$$mode.sdc > $(READBACK_FAULT_RESOLVED)/$$mode.sdc; \
	  ! cmp -s $(READBACK_FAULT_RESOLVED)/$$mode.sdc $(HANDOFF)/constraints/resolved/$$mode.sdc \
	    || { echo "readback fault: $(READBACK_FAULT_CASE_SED) left resolved/$$mode.sdc as it was"; exit 1; }; done
	@echo "readback fault: resolved constraints without the case value of scan_en"
	$(call readback_case,$(READBACK_FAULT_RESOLVED),$(READBACK_FAULT))
	@grep -q "^verdict.FAIL" $(READBACK_FAULT)/case.tsv \
	  || { echo "readback fault: the case check passed resolved constraints without scan_en"; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	  grep -q "^readback: $$mode: get_ports scan_en has no case value" $(READBACK_FAULT)/case.log \
	    || { echo "readback fault: the case check passed $$mode without scan_en"; exit 1; }; done
	@echo "readback fault: every resolved mode without scan_en failed the case check, as it must"

# Layout pictures with the cells colored by unit
OPENROAD ?= openroad
PICTURE_BUILD := build/pictures
PICTURE_DIR ?= doc/figures
TILE_PICTURE_UNITS := u_window/* g_processor* u_sequencer/* u_tile_regs/* u_mem_port/* u_ring_node/* u_net_port/*
CLUSTER_PICTURE_UNITS := u_xbar/* u_emem/* u_west_gearbox/* u_east_gearbox/* u_ring_master/* u_clock_reset/* \
  u_cycle_barrier/*

# Draw one level: name, DEF, LEFs, units, macro masters and labels, images and widths
define layout_picture
	@for file in $(2) $(3); do [ -f $$file ] || { echo "$(1) picture: no $$file"; exit 1; }; done
	@mkdir -p $(PICTURE_BUILD) && mkdir -p -m 700 $(PICTURE_BUILD)/runtime
	@echo "$(1) picture: $(2)"
	@PICTURE_DEF=$(2) PICTURE_LEFS="$(3)" PICTURE_UNITS="$(4)" PICTURE_MACROS="$(5)" PICTURE_IMAGES="$(6)" \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PICTURE_BUILD)/runtime) \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/layout_picture.tcl > $(PICTURE_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(PICTURE_BUILD)/$(1).log; exit 1; }
	@grep -h "^picture:" $(PICTURE_BUILD)/$(1).log
endef

tile-picture:
	$(call layout_picture,tile,$(TILE_RESULTS)/$(FINAL_STAGE).def,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS),\
	  $(TILE_PICTURE_UNITS),fakeram_256x128 SRAM,$(PICTURE_DIR)/tile.png 400)

CLUSTER_PICTURE_MACROS ?= fakeram_256x64 SRAM
cluster-picture:
	$(call layout_picture,cluster,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).def,$(TECH_LEF) $(SC_LEFS) $(CLUSTER_MACRO_LEFS),\
	  $(CLUSTER_PICTURE_UNITS),$(CLUSTER_PICTURE_MACROS),$(PICTURE_DIR)/cluster.png 300 $(PICTURE_DIR)/cluster_units.png 700)

# Every level from its sources to GDS, then the sign-off command and the project's own checks. The sign-off runs
# apply the release bars, so an item left open on the pending lists fails them too.
SIGNOFF_FLAGS ?= --release
SIGNOFF_THREADS ?= 12
SIGNOFF_TILE ?= signoff/tile.toml
SIGNOFF_CLUSTER ?= signoff/cluster.toml
OWN_CHECKS ?= check-tile tile-slack-table scan-shift divider-phase reset-x cluster-flat-timing cluster-model-timing \
  cluster-clock-checks spare-check
signoff: signoff-tile signoff-cluster own-checks

signoff-tile: tile synth-tile
	@echo "signoff: tile, $(SIGNOFF_TILE)"
	@$(SIGNOFF) run $(SIGNOFF_TILE) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

signoff-cluster: signoff-tile cluster-tile-views cluster synth-cluster
	@echo "signoff: cluster, $(SIGNOFF_CLUSTER)"
	@$(SIGNOFF) run $(SIGNOFF_CLUSTER) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)

own-checks: $(OWN_CHECKS)
	@echo "own checks: PASS"

.PHONY: release release-changed

# Release 1.2: the release 1.1 layouts rebuilt and held to their recorded digests, the metal-only change at both
# levels, then the sign-off, own checks, hand-off and read-back of the changed levels in a make call of their own
# RTL_FILES is named too, because the first call exports the release 1.1 list, which a default would not replace
REV12 := TILE_BUILD=$(METAL_TILE_BUILD) FINAL_STAGE=$(METAL_TILE_STAGE) CLUSTER_BUILD=$(METAL_CLUSTER_BUILD) \
  CLUSTER_FINAL=$(METAL_CLUSTER_STAGE) RTL_DIR=$(ECO_RTL_DIR) \
  RTL_FILES="$(addprefix $(ECO_RTL_DIR)/,$(addsuffix .sv,$(TILE_MODULES)))" SIGNOFF_TILE=signoff/tile_rev12.toml \
  SIGNOFF_CLUSTER=signoff/cluster_rev12.toml SPARE_USED_tile="$(METAL_SPARES_tile)" \
  SPARE_USED_cluster="$(METAL_SPARES_cluster)"
REV12_OWN_CHECKS := tile-slack-table scan-shift divider-phase reset-x cluster-flat-timing cluster-model-timing \
  cluster-clock-checks spare-check metal-xor metal-xor-fault metal-paths metal-paths-fault
release:
	@$(MAKE) --no-print-directory tile cluster cluster-views
	@$(MAKE) --no-print-directory base-check base-check-fault check-tile eco-src metal-tile
	@$(MAKE) --no-print-directory $(REV12) OWN_CHECKS="$(REV12_OWN_CHECKS)" release-changed

# Release 1.2's layouts alone, rebuilt and held to the digests recorded from builds of its commits
.PHONY: rev12-layouts
rev12-layouts:
	@$(MAKE) --no-print-directory tile cluster
	@$(MAKE) --no-print-directory base-check base-check-fault eco-src metal-tile
	@$(MAKE) --no-print-directory $(REV12) tile cluster-tile-views cluster cluster-views
	@$(MAKE) --no-print-directory final-check final-check-fault

release-changed: signoff
	@$(MAKE) --no-print-directory handoff HANDOFF_BUILD=cluster-views
	@$(MAKE) --no-print-directory handoff-readback
