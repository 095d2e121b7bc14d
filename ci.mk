# Continuous integration

SIGNOFF ?= signoff
CI_BUILD := build/ci
CI_REPORTS := build/signoff
CI_PARTS := ci-signoff-cluster ci-signoff-tile ci-flow ci-equiv ci-early-tile ci-early-cluster ci-inputs

# CI takes a derivative of the release 1.2 sources, whose sources make builds as $(CI_GRADE)-src: the deep-memory
# derivative, whose patches are written and whose bench passes. Its settings are read before this file, so a part run
# alone must name them on the command line, with the tile folder that keeps CI off the build's own tile. The builds
# that CI no longer takes, the six-processor derivative among them, are held by their input digests.
CI_GRADE := dm
CI_GRADE_BUILD := $(CI_BUILD)/$(CI_GRADE)
CI_GRADE_ARGS := GRADE=$(CI_GRADE) CI_TILE_BUILD=$(CI_GRADE_BUILD)/tile
CI_TILE_CONFIG := signoff/tile_$(CI_GRADE).toml
CI_CLUSTER_CONFIG := signoff/cluster_$(CI_GRADE).toml
CI_TILE_DESIGN := designs/tile_$(CI_GRADE).json

# Threads, from ci-04's part times. The function lane took 1367 s at 9 threads, nearly all of it in the mutants,
# which are 50 separate runs of the bench and so scale with cores. The other parts ended after 6 minutes in two
# lanes of 4 threads, and then 6 of the 15 cores stood idle. The function checks now take 14 cores, and the other
# parts run one after another on the last one, which takes them about 8 minutes.
CI_FUNCTION_THREADS ?= 14
CI_THREADS ?= 1

# Checks of function on the derivative's sources, the patched copies of rtl/ and tb/. The deep-memory derivative's
# RTL is frozen since its first full pass, so mutants and coverage run with its bench. The tile's bench is the
# cluster's, so it runs once.
CI_FUNCTION_p6 := lock,design,bench,coverage,mutants
CI_FUNCTION_dm := lock,design,bench,coverage,mutants
CI_FUNCTION ?= $(CI_FUNCTION_$(CI_GRADE))
CI_TILE_FUNCTION ?= lock,design

.PHONY: ci ci-signoff ci-signoff-cluster ci-signoff-tile ci-equiv ci-early ci-early-tile ci-early-cluster ci-inputs
$(CI_PARTS): PNR_THREADS := $(CI_THREADS)
$(CI_PARTS): SYNTH_THREADS := $(CI_THREADS)
$(CI_PARTS): EQUIV_THREADS := $(CI_THREADS)

# Two lanes side by side, each running its parts in order: the function checks of the cluster, and every other
# part, the short ones first. Every part runs even after another has failed, and the summary gives each its
# result and time.
CI_LANES := ci-lane-function ci-lane-other
ci-lane-function: CI_LANE_PARTS := ci-signoff-cluster
ci-lane-other: CI_LANE_PARTS := ci-inputs ci-signoff-tile ci-flow ci-equiv ci-early-tile ci-early-cluster

ifneq ($(filter $(CI_PARTS) $(CI_LANES),$(MAKECMDGOALS)),)
ifneq ($(GRADE) $(CI_TILE_BUILD),$(CI_GRADE) $(CI_GRADE_BUILD)/tile)
$(error ci: run a part as make $(CI_GRADE_ARGS) $(firstword $(filter $(CI_PARTS) $(CI_LANES),$(MAKECMDGOALS))))
endif
endif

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
	@# The release 1.2 and 1.3 sources and the derivative's, made once before the lanes that read them
	@$(MAKE) --no-print-directory eco-src rev13-src
	@$(MAKE) --no-print-directory $(CI_GRADE)-src
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(CI_GRADE_ARGS) $(CI_LANES); \
	  printf '%-20s %-5s %5d s\n' total - $$(( $$(date +%s) - start )) >> $(CI_BUILD)/summary.txt
	@echo "ci: summary"
	@cat $(CI_BUILD)/summary.txt
	@for part in $(CI_PARTS); do grep -q "^$$part  *pass " $(CI_BUILD)/summary.txt \
	  || { echo "ci: $$part did not pass"; exit 1; }; done

# Whether CI can take the deep-memory derivative: both of its patches written, its sources made from them, and the
# lock, design and bench of its cluster passing. CI_GRADE then becomes dm.
.PHONY: ci-dm-ready
ci-dm-ready:
	@for patch in flow/dm/rtl.patch flow/dm/tb.patch; do \
	  [ -s $$patch ] || { echo "ci dm: FAIL, $$patch is empty"; exit 1; }; done
	@$(MAKE) --no-print-directory eco-src rev13-src
	@$(MAKE) --no-print-directory dm-src
	@$(SIGNOFF) run signoff/cluster_dm.toml --only lock,design,bench --out $(CI_REPORTS)/ci.dm.ready \
	  -j $(CI_FUNCTION_THREADS)
	@echo "ci dm: the derivative's sources are made and its lock, design and bench pass"

# Sign-off checks of function
ci-signoff: ci-signoff-cluster ci-signoff-tile

ci-signoff-cluster:
	@echo "ci: sign-off $(CI_FUNCTION) of the cluster, $(CI_CLUSTER_CONFIG)"
	@$(SIGNOFF) run $(CI_CLUSTER_CONFIG) --only $(CI_FUNCTION) --out $(CI_REPORTS)/ci.cluster \
	  -j $(CI_FUNCTION_THREADS)

ci-signoff-tile:
	@echo "ci: sign-off $(CI_TILE_FUNCTION) of the tile, $(CI_TILE_CONFIG)"
	@$(SIGNOFF) run $(CI_TILE_CONFIG) --only $(CI_TILE_FUNCTION) --out $(CI_REPORTS)/ci.tile -j $(CI_THREADS)

# Netlist and DEF of the placed tile
CI_TILE := $(CI_GRADE_BUILD)/placed
$(CI_TILE)/4_1_gplace.v $(CI_TILE)/4_1_gplace.def &: $(TILE_RESULTS)/4_1_gplace.odb $(FLOW_LIB)/export.tcl
	$(call tile_stage,export_4_1_gplace,export,EXPORT_STAGE=4_1_gplace EXPORT_DIR=$(CI_TILE))

# Equivalence of the placed tile to the RTL that sign-off reads
CI_TILE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CI_TILE_DESIGN)"))["files"]))')
ci-equiv: $(CI_TILE)/4_1_gplace.v
	$(call equiv_check,$(CI_GRADE_BUILD)/equiv/tile,tile,$(DESIGN),$<,$(CI_TILE_RTL),$(SYNTH_LIB_FILES),\
	  $(TILE_SYNTH)/stages)

# Early sign-off of the tile on its placed DEF
ci-early: ci-early-tile ci-early-cluster

ci-early-tile: $(CI_TILE)/4_1_gplace.def
	@echo "ci: early sign-off of the tile on $<, $(CI_TILE_CONFIG)"
	@$(SIGNOFF) run $(CI_TILE_CONFIG) --early $< --out $(CI_REPORTS)/ci.tile.early -j $(CI_THREADS)

# Cluster synthesis with the tile as a black box, because CI builds no timing view of the tile
CI_CLUSTER := $(CI_GRADE_BUILD)/cluster
$(CI_CLUSTER)/$(CLUSTER_DESIGN).v: $(CLUSTER_RTL_FILES) $(SYNTH_SCRIPT) $(CLUSTER_SDC)
	@mkdir -p $(@D)
	@echo "ci: cluster synthesis on $(CLUSTER_SDC), $(DESIGN) as a black box"
	@DESIGN=$(CLUSTER_DESIGN) RTL_FILES="$(CLUSTER_RTL_FILES)" SYNTH_DIR=$(@D) SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_BLACKBOXES=$(DESIGN) SYNTH_LIB_FILES="$(SLOW_LIB_FILES) $(CLUSTER_MACRO_LIBS)" \
	  SYNTH_LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(filter-out $(TILE_LEF),$(CLUSTER_MACRO_LEFS))" \
	  $(call synth_tool,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Early sign-off of the cluster on that netlist
ci-early-cluster: $(CI_CLUSTER)/$(CLUSTER_DESIGN).v
	@echo "ci: early sign-off of the cluster on $<, $(CI_CLUSTER_CONFIG)"
	@$(SIGNOFF) run $(CI_CLUSTER_CONFIG) --early $< --out $(CI_REPORTS)/ci.cluster.early -j $(CI_THREADS)

# Release 1.2's inputs: every file that its build reads for layouts and sign-off, held to its digest at the
# build commit. The digests are taken from the commit itself, never from the working tree.
INPUTS_COMMIT := 3f3b381
INPUTS_DIGESTS := eco/rev12/inputs.sha256
INPUTS_TOOL_DIGESTS := tools/rev12_inputs.sha256
INPUTS_SCRIPT := scripts/input_digests.sh

.PHONY: inputs-digest inputs-check inputs-check-fault
inputs-digest:
	@bash $(INPUTS_SCRIPT) record $(INPUTS_COMMIT) $(INPUTS_DIGESTS) other
	@bash $(INPUTS_SCRIPT) record $(INPUTS_COMMIT) $(INPUTS_TOOL_DIGESTS) tools

inputs-check:
	@bash $(INPUTS_SCRIPT) check . $(INPUTS_DIGESTS) $(INPUTS_TOOL_DIGESTS)

# The check on a copy of the held files with the release tile's core period edited, one file taken out and one
# added to rtl/, which it must fail with each of them named
INPUTS_FAULT := $(CI_BUILD)/inputs/fault
INPUTS_FAULT_SED := tests/cases/inputs/core_period.sed
INPUTS_FAULT_EDITED := constraints/tile_func.sdc
INPUTS_FAULT_REMOVED := eco/rev12/tile.tcl
INPUTS_FAULT_ADDED := rtl/spare_unit.sv
inputs-check-fault:
	@rm -rf $(INPUTS_FAULT) && mkdir -p $(INPUTS_FAULT)
	@grep -hv '^#' $(INPUTS_DIGESTS) $(INPUTS_TOOL_DIGESTS) | cut -c 67- | xargs -d '\n' cp --parents -t $(INPUTS_FAULT)
	@sed -f $(INPUTS_FAULT_SED) $(INPUTS_FAULT_EDITED) > $(INPUTS_FAULT)/$(INPUTS_FAULT_EDITED)
	@! cmp -s $(INPUTS_FAULT_EDITED) $(INPUTS_FAULT)/$(INPUTS_FAULT_EDITED) \
	  || { echo "inputs fault: $(INPUTS_FAULT_SED) left $(INPUTS_FAULT_EDITED) as it was"; exit 1; }
	@rm $(INPUTS_FAULT)/$(INPUTS_FAULT_REMOVED)
	@echo "module spare_unit; endmodule" > $(INPUTS_FAULT)/$(INPUTS_FAULT_ADDED)
	@echo "inputs fault: $(INPUTS_FAULT_EDITED) edited, $(INPUTS_FAULT_REMOVED) taken out, $(INPUTS_FAULT_ADDED) added"
	@if bash $(INPUTS_SCRIPT) check $(INPUTS_FAULT) $(INPUTS_DIGESTS) $(INPUTS_TOOL_DIGESTS) > $(INPUTS_FAULT).log; then \
	  cat $(INPUTS_FAULT).log; echo "inputs fault: the check passed a changed copy"; exit 1; fi
	@cat $(INPUTS_FAULT).log
	@for message in "changed $(INPUTS_FAULT_EDITED)" "missing $(INPUTS_FAULT_REMOVED)" "added $(INPUTS_FAULT_ADDED)" \
	    "FAIL, 3 files differ "; do grep -q "^inputs: $$message" $(INPUTS_FAULT).log \
	  || { echo "inputs fault: no line for $$message"; exit 1; }; done
	@echo "inputs fault: the changed copy failed with each change named, as it must"

# The 1 GHz grade's own inputs, held the same way to their digests at the grade's build commit
GRADE_INPUTS_COMMIT := b467605
GRADE_INPUTS_DIGESTS := flow/1ghz/inputs.sha256
GRADE_INPUTS_SCRIPT := scripts/grade_input_digests.sh

.PHONY: grade-inputs-digest grade-inputs-check grade-inputs-check-fault
grade-inputs-digest:
	@bash $(GRADE_INPUTS_SCRIPT) record $(GRADE_INPUTS_COMMIT) $(GRADE_INPUTS_DIGESTS)

grade-inputs-check:
	@bash $(GRADE_INPUTS_SCRIPT) check . $(GRADE_INPUTS_DIGESTS)

# The check on a copy of the held files with the grade tile's core period edited, the trim script taken out and
# a script added to the grade's cluster folder, which it must fail with each of them named
GRADE_INPUTS_FAULT := $(CI_BUILD)/grade_inputs/fault
GRADE_INPUTS_FAULT_SED := tests/cases/grade_inputs/core_period.sed
GRADE_INPUTS_FAULT_EDITED := constraints/1ghz/tile_func.sdc
GRADE_INPUTS_FAULT_REMOVED := flow/1ghz/trim.tcl
GRADE_INPUTS_FAULT_ADDED := flow/1ghz/cluster/spare_rows.tcl
grade-inputs-check-fault:
	@rm -rf $(GRADE_INPUTS_FAULT) && mkdir -p $(GRADE_INPUTS_FAULT)
	@grep -v '^#' $(GRADE_INPUTS_DIGESTS) | cut -c 67- | xargs -d '\n' cp --parents -t $(GRADE_INPUTS_FAULT)
	@sed -f $(GRADE_INPUTS_FAULT_SED) $(GRADE_INPUTS_FAULT_EDITED) > $(GRADE_INPUTS_FAULT)/$(GRADE_INPUTS_FAULT_EDITED)
	@! cmp -s $(GRADE_INPUTS_FAULT_EDITED) $(GRADE_INPUTS_FAULT)/$(GRADE_INPUTS_FAULT_EDITED) \
	  || { echo "grade inputs fault: $(GRADE_INPUTS_FAULT_SED) left $(GRADE_INPUTS_FAULT_EDITED) as it was"; exit 1; }
	@rm $(GRADE_INPUTS_FAULT)/$(GRADE_INPUTS_FAULT_REMOVED)
	@echo "# Spare rows" > $(GRADE_INPUTS_FAULT)/$(GRADE_INPUTS_FAULT_ADDED)
	@echo "grade inputs fault: $(GRADE_INPUTS_FAULT_EDITED) edited, $(GRADE_INPUTS_FAULT_REMOVED) taken out," \
	  "$(GRADE_INPUTS_FAULT_ADDED) added"
	@if bash $(GRADE_INPUTS_SCRIPT) check $(GRADE_INPUTS_FAULT) $(GRADE_INPUTS_DIGESTS) > $(GRADE_INPUTS_FAULT).log; then \
	  cat $(GRADE_INPUTS_FAULT).log; echo "grade inputs fault: the check passed a changed copy"; exit 1; fi
	@cat $(GRADE_INPUTS_FAULT).log
	@for message in "changed $(GRADE_INPUTS_FAULT_EDITED)" "missing $(GRADE_INPUTS_FAULT_REMOVED)" \
	    "added $(GRADE_INPUTS_FAULT_ADDED)" "FAIL, 3 files differ "; do \
	  grep -q "^grade inputs: $$message" $(GRADE_INPUTS_FAULT).log \
	  || { echo "grade inputs fault: no line for $$message"; exit 1; }; done
	@echo "grade inputs fault: the changed copy failed with each change named, as it must"

# The low-power build's own inputs, held the same way to their digests at its build commit. Its links to release
# 1.2's timing scripts are held by release 1.2's list.
LP_INPUTS_COMMIT := 562d017
LP_INPUTS_DIGESTS := flow/lp/inputs.sha256
lp_inputs = BUILD_NAME="the low-power build" DIGEST_TARGET=lp-inputs-digest \
  HELD='^(flow/lp/(activity/.+|cluster/.+|tile/.+|flat/flat_load\.tcl|gates\.tcl|lp\.mk|power\.tcl|rtl\.patch|settings\.mk)|flow/lib/spare_neighbors\.tcl|designs/[^/]+_lp\.json|signoff/[^/]+_lp(\.limits)?\.toml|tools/synth_lp\.tcl|scripts/(enable_table\.py|gate_balance\.(mk|tcl)|gate_balance_damage\.py|power_table\.py)|tests/(cases/gate_balance|lp_rtl|reset_x_gates)/.+)$$' \
  CLOSED='^(flow/lp/(activity|cluster|tile)|tests/cases/gate_balance|tests/lp_rtl|tests/reset_x_gates)/.+$$' \
  FOLDERS='flow/lp designs signoff tools scripts tests/cases/gate_balance tests/lp_rtl tests/reset_x_gates' \
  bash $(GRADE_INPUTS_SCRIPT)

.PHONY: lp-inputs-digest lp-inputs-check lp-inputs-check-fault
lp-inputs-digest:
	@$(lp_inputs) record $(LP_INPUTS_COMMIT) $(LP_INPUTS_DIGESTS)

lp-inputs-check:
	@$(lp_inputs) check . $(LP_INPUTS_DIGESTS)

# The check on a copy of the held files with the spare pitch of the low-power tile edited, its power script taken
# out and a script added to its tile folder, which it must fail with each of them named
LP_INPUTS_FAULT := $(CI_BUILD)/lp_inputs/fault
LP_INPUTS_FAULT_SED := tests/cases/lp_inputs/spare_pitch.sed
LP_INPUTS_FAULT_EDITED := flow/lp/settings.mk
LP_INPUTS_FAULT_REMOVED := flow/lp/power.tcl
LP_INPUTS_FAULT_ADDED := flow/lp/tile/spare_rows.tcl
lp-inputs-check-fault:
	@rm -rf $(LP_INPUTS_FAULT) && mkdir -p $(LP_INPUTS_FAULT)
	@grep -v '^#' $(LP_INPUTS_DIGESTS) | cut -c 67- | xargs -d '\n' cp --parents -t $(LP_INPUTS_FAULT)
	@sed -f $(LP_INPUTS_FAULT_SED) $(LP_INPUTS_FAULT_EDITED) > $(LP_INPUTS_FAULT)/$(LP_INPUTS_FAULT_EDITED)
	@! cmp -s $(LP_INPUTS_FAULT_EDITED) $(LP_INPUTS_FAULT)/$(LP_INPUTS_FAULT_EDITED) \
	  || { echo "lp inputs fault: $(LP_INPUTS_FAULT_SED) left $(LP_INPUTS_FAULT_EDITED) as it was"; exit 1; }
	@rm $(LP_INPUTS_FAULT)/$(LP_INPUTS_FAULT_REMOVED)
	@echo "# Spare rows" > $(LP_INPUTS_FAULT)/$(LP_INPUTS_FAULT_ADDED)
	@echo "lp inputs fault: $(LP_INPUTS_FAULT_EDITED) edited, $(LP_INPUTS_FAULT_REMOVED) taken out," \
	  "$(LP_INPUTS_FAULT_ADDED) added"
	@if $(lp_inputs) check $(LP_INPUTS_FAULT) $(LP_INPUTS_DIGESTS) > $(LP_INPUTS_FAULT).log; then \
	  cat $(LP_INPUTS_FAULT).log; echo "lp inputs fault: the check passed a changed copy"; exit 1; fi
	@cat $(LP_INPUTS_FAULT).log
	@for message in "changed $(LP_INPUTS_FAULT_EDITED)" "missing $(LP_INPUTS_FAULT_REMOVED)" \
	    "added $(LP_INPUTS_FAULT_ADDED)" "FAIL, 3 files differ "; do \
	  grep -q "^grade inputs: $$message" $(LP_INPUTS_FAULT).log \
	  || { echo "lp inputs fault: no line for $$message"; exit 1; }; done
	@echo "lp inputs fault: the changed copy failed with each change named, as it must"

# The six-processor derivative's own inputs, held the same way to their digests at its build commit: its folder,
# design files, sign-off configurations and limits, and the scripts and damaged cases that only its checks read.
# The limits are held by the lock too, but a change to them also changes what signoff-08 signed off. Its two links
# to release 1.2's timing scripts are hashed through their targets, which are held here as well, so that a link
# pointed elsewhere fails.
P6_INPUTS_COMMIT := 562d017
P6_INPUTS_DIGESTS := tests/cases/p6_inputs/inputs.sha256
p6_inputs = BUILD_NAME="the six-processor derivative" DIGEST_TARGET=p6-inputs-digest \
  HELD='^(flow/p6/.+|flow/lib/spare_neighbors\.tcl|designs/[^/]+_p6\.json|signoff/[^/]+_p6(\.limits)?\.toml|scripts/(clock_checks\.tcl|cluster_outline\.tcl|flat_timing\.tcl|loop_paths\.tcl|pin_order\.py)|tests/cases/(cluster_outline|pin_order)/.+)$$' \
  CLOSED='^(flow/p6|tests/cases/cluster_outline|tests/cases/pin_order)/.+$$' \
  FOLDERS='flow/p6 designs signoff scripts tests/cases/cluster_outline tests/cases/pin_order' \
  bash $(GRADE_INPUTS_SCRIPT)

.PHONY: p6-inputs-digest p6-inputs-check p6-inputs-check-fault
p6-inputs-digest:
	@$(p6_inputs) record $(P6_INPUTS_COMMIT) $(P6_INPUTS_DIGESTS)

p6-inputs-check:
	@$(p6_inputs) check . $(P6_INPUTS_DIGESTS)

# The check on a copy of the held files with the derivative's sequencer region edited, its pin-order script taken
# out and a script added to its cluster folder, which it must fail with each of them named
P6_INPUTS_FAULT := $(CI_BUILD)/p6_inputs/fault
P6_INPUTS_FAULT_SED := tests/cases/p6_inputs/sequencer_region.sed
P6_INPUTS_FAULT_EDITED := flow/p6/settings.mk
P6_INPUTS_FAULT_REMOVED := scripts/pin_order.py
P6_INPUTS_FAULT_ADDED := flow/p6/cluster/spare_rows.tcl
p6-inputs-check-fault:
	@rm -rf $(P6_INPUTS_FAULT) && mkdir -p $(P6_INPUTS_FAULT)
	@grep -v '^#' $(P6_INPUTS_DIGESTS) | cut -c 67- | xargs -d '\n' cp --parents -t $(P6_INPUTS_FAULT)
	@sed -f $(P6_INPUTS_FAULT_SED) $(P6_INPUTS_FAULT_EDITED) > $(P6_INPUTS_FAULT)/$(P6_INPUTS_FAULT_EDITED)
	@! cmp -s $(P6_INPUTS_FAULT_EDITED) $(P6_INPUTS_FAULT)/$(P6_INPUTS_FAULT_EDITED) \
	  || { echo "p6 inputs fault: $(P6_INPUTS_FAULT_SED) left $(P6_INPUTS_FAULT_EDITED) as it was"; exit 1; }
	@rm $(P6_INPUTS_FAULT)/$(P6_INPUTS_FAULT_REMOVED)
	@echo "# Spare rows" > $(P6_INPUTS_FAULT)/$(P6_INPUTS_FAULT_ADDED)
	@echo "p6 inputs fault: $(P6_INPUTS_FAULT_EDITED) edited, $(P6_INPUTS_FAULT_REMOVED) taken out," \
	  "$(P6_INPUTS_FAULT_ADDED) added"
	@if $(p6_inputs) check $(P6_INPUTS_FAULT) $(P6_INPUTS_DIGESTS) > $(P6_INPUTS_FAULT).log; then \
	  cat $(P6_INPUTS_FAULT).log; echo "p6 inputs fault: the check passed a changed copy"; exit 1; fi
	@cat $(P6_INPUTS_FAULT).log
	@for message in "changed $(P6_INPUTS_FAULT_EDITED)" "missing $(P6_INPUTS_FAULT_REMOVED)" \
	    "added $(P6_INPUTS_FAULT_ADDED)" "FAIL, 3 files differ "; do \
	  grep -q "^grade inputs: $$message" $(P6_INPUTS_FAULT).log \
	  || { echo "p6 inputs fault: no line for $$message"; exit 1; }; done
	@echo "p6 inputs fault: the changed copy failed with each change named, as it must"

ci-inputs: inputs-check inputs-check-fault grade-inputs-check grade-inputs-check-fault lp-inputs-check \
  lp-inputs-check-fault p6-inputs-check p6-inputs-check-fault
