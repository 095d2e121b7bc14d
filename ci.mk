# Continuous integration

SIGNOFF ?= signoff
CI_BUILD := build/ci
CI_REPORTS := build/signoff
CI_THREADS ?= 4
CI_FUNCTION_THREADS ?= 9
CI_PARTS := ci-signoff-cluster ci-signoff-tile ci-flow ci-equiv ci-early-tile ci-early-cluster

# Checks of function on release 1.2's sources, the patched copies of rtl/ and tb/: the bench passes and the RTL is
# frozen, so mutants and coverage run too. The tile's bench is the cluster's, so it runs once.
CI_FUNCTION ?= lock,design,bench,coverage,mutants
CI_TILE_FUNCTION ?= lock,design

.PHONY: ci ci-signoff ci-signoff-cluster ci-signoff-tile ci-equiv ci-early ci-early-tile ci-early-cluster
$(CI_PARTS): PNR_THREADS := $(CI_THREADS)
$(CI_PARTS): SYNTH_THREADS := $(CI_THREADS)

# Three lanes side by side, each running its parts in order: the function checks, which take most of the time and
# most of the cores, the tile flow with its equivalence and early sign-off, and the cluster's early sign-off.
# Every part runs even after another has failed, and the summary gives each its result and time.
CI_LANES := ci-lane-function ci-lane-flow ci-lane-levels
ci-lane-function: CI_LANE_PARTS := ci-signoff-cluster
ci-lane-flow: CI_LANE_PARTS := ci-flow ci-equiv ci-early-tile
ci-lane-levels: CI_LANE_PARTS := ci-signoff-tile ci-early-cluster

.PHONY: $(CI_LANES)
$(CI_LANES):
	@for part in $(CI_LANE_PARTS); do \
	  echo "ci: $$part"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part > $(CI_BUILD)/$$part.log 2>&1; then result=pass; else result=FAIL; fi; \
	  printf '%-20s %-5s %5d s\n' $$part $$result $$(( $$(date +%s) - start )) >> $(CI_BUILD)/summary.txt; \
	  echo "ci: $$part $$result"; [ $$result = pass ] || tail -30 $(CI_BUILD)/$$part.log; \
	done

ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/summary.txt
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(SIGNOFF) python3 perl; do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; done
	@# The release 1.2 sources, made once before the lanes that read them
	@$(MAKE) --no-print-directory eco-src
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 3 $(CI_LANES); \
	  printf '%-20s %-5s %5d s\n' total - $$(( $$(date +%s) - start )) >> $(CI_BUILD)/summary.txt
	@echo "ci: summary"
	@cat $(CI_BUILD)/summary.txt
	@for part in $(CI_PARTS); do grep -q "^$$part  *pass " $(CI_BUILD)/summary.txt \
	  || { echo "ci: $$part did not pass"; exit 1; }; done

# Sign-off checks of function
ci-signoff: ci-signoff-cluster ci-signoff-tile

ci-signoff-cluster:
	@echo "ci: sign-off $(CI_FUNCTION) of the cluster"
	@$(SIGNOFF) run signoff/cluster_rev12.toml --only $(CI_FUNCTION) --out $(CI_REPORTS)/ci.cluster \
	  -j $(CI_FUNCTION_THREADS)

ci-signoff-tile:
	@echo "ci: sign-off $(CI_TILE_FUNCTION) of the tile"
	@$(SIGNOFF) run signoff/tile_rev12.toml --only $(CI_TILE_FUNCTION) --out $(CI_REPORTS)/ci.tile -j $(CI_THREADS)

# Netlist and DEF of the placed tile
CI_TILE := $(CI_BUILD)/tile
$(CI_TILE)/4_1_gplace.v $(CI_TILE)/4_1_gplace.def &: $(TILE_RESULTS)/4_1_gplace.odb $(FLOW_LIB)/export.tcl
	$(call tile_stage,export_4_1_gplace,export,EXPORT_STAGE=4_1_gplace EXPORT_DIR=$(CI_TILE))

# Equivalence of the placed tile to the RTL that sign-off reads
CI_TILE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tile.json"))["files"]))')
ci-equiv: $(CI_TILE)/4_1_gplace.v
	$(call equiv_check,$(CI_BUILD)/equiv/tile,tile,$(DESIGN),$<,$(CI_TILE_RTL),$(SYNTH_LIB_FILES),$(TILE_SYNTH)/stages)

# Early sign-off of the tile on its placed DEF. The layout flow builds the release 1.1 base, so the early runs and the
# equivalence check take release 1.1's configurations and RTL.
ci-early: ci-early-tile ci-early-cluster

ci-early-tile: $(CI_TILE)/4_1_gplace.def
	@echo "ci: early sign-off of the tile on $<"
	@$(SIGNOFF) run signoff/tile.toml --early $< --out $(CI_REPORTS)/ci.tile.early -j $(CI_THREADS)

# Cluster synthesis with the tile as a black box, because CI builds no timing view of the tile
CI_CLUSTER := $(CI_BUILD)/cluster
$(CI_CLUSTER)/$(CLUSTER_DESIGN).v: $(CLUSTER_RTL_FILES) tools/synth.tcl $(CLUSTER_SDC)
	@mkdir -p $(@D)
	@echo "ci: cluster synthesis, $(DESIGN) as a black box"
	@DESIGN=$(CLUSTER_DESIGN) RTL_FILES="$(CLUSTER_RTL_FILES)" SYNTH_DIR=$(@D) SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_BLACKBOXES=$(DESIGN) SYNTH_LIB_FILES="$(SLOW_LIB_FILES) $(CLUSTER_MACRO_LIBS)" \
	  SYNTH_LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(filter-out $(TILE_LEF),$(CLUSTER_MACRO_LEFS))" \
	  $(call synth_tool,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Early sign-off of the cluster on that netlist
ci-early-cluster: $(CI_CLUSTER)/$(CLUSTER_DESIGN).v
	@echo "ci: early sign-off of the cluster on $<"
	@$(SIGNOFF) run signoff/cluster.toml --early $< --out $(CI_REPORTS)/ci.cluster.early -j $(CI_THREADS)
