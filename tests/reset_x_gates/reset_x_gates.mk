# Reset from unknown state, cluster netlists with their clock gates

RESET_X_GATES_BUILD := build/reset_x_gates
RESET_X_GATES_BENCH := tests/reset_x_gates/reset_x_gates_tb.sv
RESET_X_GATES_TILE_SYNTH = $(TILE_SYNTH)/$(DESIGN).v
RESET_X_GATES_TILE_FINAL = $(TILE_NETLIST)
RESET_X_GATES_CLUSTER_SYNTH = $(CLUSTER_NETLIST)
RESET_X_GATES_CLUSTER_FINAL = $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v
RESET_X_GATES_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
RESET_X_GATES_CELLS = $(wildcard $(RESET_X_GATES_CELL_DIR)/asap7sc7p5t_*.v) $(RESET_X_GATES_CELL_DIR)/empty.v

# Run the release bench and the gate watch on one pair: label, cluster netlist, tile netlist, output folder
reset_x_gates = python3 tests/reset_x_gates/reset_x_gates.py --label $(1) --cluster $(2) --tile $(3) \
  --cells $(RESET_X_GATES_CELLS) --models $(RESET_X_MODELS) --rtl-bench $(RESET_X_BENCH) \
  --bench $(RESET_X_GATES_BENCH) --simulator $(RESET_X_SIM) --idle $(RESET_X_IDLE) --out $(4)

reset_x_gates_synth = $(call reset_x_gates,synth,$(RESET_X_GATES_CLUSTER_SYNTH),$(RESET_X_GATES_TILE_SYNTH),\
  $(RESET_X_GATES_BUILD)/synth)
reset_x_gates_final = $(call reset_x_gates,final,$(RESET_X_GATES_CLUSTER_FINAL),$(RESET_X_GATES_TILE_FINAL),\
  $(RESET_X_GATES_BUILD)/final)

.PHONY: reset-x-gates reset-x-gates-synth reset-x-gates-final reset-x-gates-fault

# The netlists are taken as they stand and never rebuilt. Both pairs run even when the first fails.
reset-x-gates:
	@failed=""; \
	  $(reset_x_gates_synth) || failed="synth"; \
	  $(reset_x_gates_final) || failed="$$failed final"; \
	  if [ -n "$$failed" ]; then echo "reset x gates: FAIL ($$failed)"; exit 1; fi; \
	  echo "reset x gates: PASS (synth, final)"

reset-x-gates-synth:
	@$(reset_x_gates_synth)

reset-x-gates-final:
	@$(reset_x_gates_final)

# The same check on damaged copies, which it must fail and name the gate: in the synthesized tile and then in the
# synthesized cluster, the first inserted gate of the scope enabled from a flop without reset. The window's gates
# drive no control output within the run, so only the gate watch can see the tile's fault.
RESET_X_GATES_FAULT := $(RESET_X_GATES_BUILD)/fault
RESET_X_GATES_FAULT_CELL = $(or $(CLOCK_GATE_CELL),ICGx1_ASAP7_75t_R)
RESET_X_GATES_FAULT_TILE_SCOPE ?= u_window/
RESET_X_GATES_FAULT_CLUSTER_SCOPE ?= u_emem/

# Damage one gate and run the check on the pair: module, netlist to damage, scope, cluster netlist, tile netlist,
# folder, prefixes of the gate's names in the cluster
define reset_x_gates_fault
	@mkdir -p $(6)
	@python3 tests/reset_x_gates/gate_fault.py --netlist $(2) --module $(1) --cell $(RESET_X_GATES_FAULT_CELL) \
	  --scope '$(3)' --out $(6)/$(1).v --name-out $(6)/gate.txt
	@if $(call reset_x_gates,fault,$(4),$(5),$(6)/run) | tee $(6)/run.log; then \
	  echo "reset x gates: the check passed a gate enabled from a flop without reset"; exit 1; fi
	@gate=$$(cat $(6)/gate.txt); \
	  for prefix in $(7); do \
	    grep -qF "reset x gates: FAIL $$prefix$$gate ENA" $(6)/run.log \
	      || { echo "reset x gates: $$prefix$$gate was not named"; exit 1; }; done; \
	  echo "reset x gates: the damaged $(1) failed at $$gate, as it must"
endef

reset-x-gates-fault:
	$(call reset_x_gates_fault,lec_tile,$(RESET_X_GATES_TILE_SYNTH),$(RESET_X_GATES_FAULT_TILE_SCOPE),\
	  $(RESET_X_GATES_CLUSTER_SYNTH),$(RESET_X_GATES_FAULT)/tile/lec_tile.v,$(RESET_X_GATES_FAULT)/tile,\
	  $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile).))
	$(call reset_x_gates_fault,lec_cluster,$(RESET_X_GATES_CLUSTER_SYNTH),$(RESET_X_GATES_FAULT_CLUSTER_SCOPE),\
	  $(RESET_X_GATES_FAULT)/cluster/lec_cluster.v,$(RESET_X_GATES_TILE_SYNTH),$(RESET_X_GATES_FAULT)/cluster,'')
