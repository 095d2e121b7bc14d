# Survivors of the mutation test

SURVIVORS_BUILD := build/survivors
SURVIVORS_CASES := tests/cases/survivors
SURVIVORS_TIME_LIMIT := 600
SURVIVORS_VERDICTS := $(SURVIVORS_BUILD)/verdicts.txt
SURVIVORS_MODELS := tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SURVIVORS_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SURVIVORS := tile108 cluster93 cluster106

.PHONY: survivors $(addprefix survivor-,$(SURVIVORS))

# Run every survivor's proofs, then print one verdict a line
survivors:
	@$(MAKE) --no-print-directory eco-src
	@mkdir -p $(SURVIVORS_BUILD) && : > $(SURVIVORS_VERDICTS)
	@status=0; for survivor in $(SURVIVORS); do \
	  $(MAKE) --no-print-directory survivor-$$survivor || status=1; done; \
	echo "survivors: verdicts"; cat $(SURVIVORS_VERDICTS); \
	failed=$$(grep -c 'FAIL' $(SURVIVORS_VERDICTS) || true); passed=$$(grep -vc 'FAIL' $(SURVIVORS_VERDICTS) || true); \
	echo "survivors: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -eq $(words $(SURVIVORS)) ]

# Copy release 1.2 sources into a survivor's original and mutant folders: folder, file names
define survivor_sources
	rm -rf $(1) && mkdir -p $(1)/original $(1)/mutant
	cp $(addprefix $(ECO_RTL_DIR)/,$(2)) $(1)/original/
	cp $(addprefix $(ECO_RTL_DIR)/,$(2)) $(1)/mutant/
endef

# Apply a survivor's change to the mutant's copy of one file: folder, file, sed script, expected diff line.
# Exactly the one line must change, where the sign-off's table places the mutant.
define survivor_mutate
	sed -f $(3) $(1)/original/$(2) > $(1)/mutant/$(2)
	{ diff $(1)/original/$(2) $(1)/mutant/$(2) || true; } | { grep '^[0-9]' || true; } > $(1)/change.txt
	if [ "$$(cat $(1)/change.txt)" != "$(4)" ]; then \
	  echo "survivors: $(3) changed '$$(cat $(1)/change.txt)' in $(2), not $(4)"; exit 1; fi
	{ diff $(1)/original/$(2) $(1)/mutant/$(2) || true; } | sed 's/^/survivors:   /'
endef

# Run one task of a survivor's proof and require its result: folder, proof file, task, PASS or FAIL, exit code.
# A time-out, an error or the other result fails the survivor.
define survivor_task
	echo "survivors: $(3), expected $(4), at most $(SURVIVORS_TIME_LIMIT) s"
	status=0; (cd $(1) && timeout $(SURVIVORS_TIME_LIMIT) sby -f $(2) $(3) > $(3).log 2>&1) || status=$$?; \
	{ grep -h 'returned\|Elapsed clock\|failed assertion\|DONE' $(1)/$(3).log || true; } | sed 's/^SBY [0-9:]* /survivors:   /'; \
	{ [ $$status -eq $(5) ] && grep -q 'DONE ($(4), rc=$(5))' $(1)/$(3).log; } || \
	  { echo "survivors: $(3) ended with exit $$status, not $(4)"; false; }
endef

# Copy the models and cells that reading the whole cluster needs: folder
define survivor_cluster_models
	mkdir -p $(1)/models
	cp $(SURVIVORS_MODELS) $(1)/models/
	cp $(SURVIVORS_CELLS) $(1)/cells.v
	cp tests/survivors/cluster_pair.tcl $(1)/
endef

# Tile 108: with node_id held, as every instance ties it, the ring node and its mutant give the same outputs.
# The fault task lets node_id change inside a frame, where the mutant reloads hit_q, and must find a difference.
TILE108 := $(SURVIVORS_BUILD)/tile108
survivor-tile108:
	@echo "survivors: tile 108, ring_node.sv line 116, 'count_q == GAP_START' stuck at 1"
	@$(call survivor_sources,$(TILE108),ring_node.sv sync_2ff.sv)
	@$(call survivor_mutate,$(TILE108),ring_node.sv,$(SURVIVORS_CASES)/tile108.sed,116c116)
	@cp tests/survivors/ring_node_pair.sv tests/survivors/tile108.sby $(TILE108)/
	@$(call survivor_task,$(TILE108),tile108.sby,outputs,PASS,0) || \
	  { echo "tile 108: FAIL (no proof)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@$(call survivor_task,$(TILE108),tile108.sby,outputs_fault,FAIL,2) || \
	  { echo "tile 108: FAIL (the fault task found no difference)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@echo "tile 108: PROVED equivalent (ring node outputs with node_id held; only a node_id change inside a frame tells them apart)" \
	  | tee -a $(SURVIVORS_VERDICTS)

# Cluster 93: the memory block never answers a tile while that tile's previous response is valid (answer), so the
# memory ports write the same receive slots with and without the mutant (receive). The fault tasks run the first
# on a memory block that grants reads too early and the second with the data compared in every cycle.
CLUSTER93 := $(SURVIVORS_BUILD)/cluster93
survivor-cluster93:
	@echo "survivors: cluster 93, mem_port.sv line 172, rsp_data_q loaded on every clk_core edge"
	@$(call survivor_sources,$(CLUSTER93),*.sv)
	@$(call survivor_mutate,$(CLUSTER93),mem_port.sv,$(SURVIVORS_CASES)/cluster93.sed,185a186)
	@mkdir -p $(CLUSTER93)/damaged && cp $(CLUSTER93)/original/*.sv $(CLUSTER93)/damaged/
	@sed -f $(SURVIVORS_CASES)/emem_busy.sed $(CLUSTER93)/original/emem.sv > $(CLUSTER93)/damaged/emem.sv
	@! cmp -s $(CLUSTER93)/original/emem.sv $(CLUSTER93)/damaged/emem.sv
	@$(call survivor_cluster_models,$(CLUSTER93))
	@cp $(addprefix tests/survivors/,cluster93_answer.tcl cluster93_receive.tcl cluster93_pair.sv cluster93.sby) \
	  $(CLUSTER93)/
	@$(call survivor_task,$(CLUSTER93),cluster93.sby,answer,PASS,0) || \
	  { echo "cluster 93: FAIL (no proof that a valid response is held)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@$(call survivor_task,$(CLUSTER93),cluster93.sby,answer_fault,FAIL,2) || \
	  { echo "cluster 93: FAIL (the damaged memory block passed)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@$(call survivor_task,$(CLUSTER93),cluster93.sby,receive,PASS,0) || \
	  { echo "cluster 93: FAIL (no proof of equal receive slot writes)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@$(call survivor_task,$(CLUSTER93),cluster93.sby,receive_fault,FAIL,2) || \
	  { echo "cluster 93: FAIL (the mutant's data never differed)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@echo "cluster 93: PROVED equivalent in functional mode (receive slot writes of every memory port)" \
	  | tee -a $(SURVIVORS_VERDICTS)

# Cluster 106: the crossbar's ready registers differ only in the first 4 clk_core cycles after the core reset is
# released (ready), and no flit asks for a tile's output in those cycles (idle), so the masked requests, the only
# readers of those registers, are the same. The fault tasks shrink the window to none and widen it to 8 cycles.
CLUSTER106 := $(SURVIVORS_BUILD)/cluster106
survivor-cluster106:
	@echo "survivors: cluster 106, net_port.sv line 133, rx_ready_q loaded on the edges between net edges"
	@$(call survivor_sources,$(CLUSTER106),*.sv)
	@$(call survivor_mutate,$(CLUSTER106),net_port.sv,$(SURVIVORS_CASES)/cluster106.sed,140a141)
	@$(call survivor_cluster_models,$(CLUSTER106))
	@cp $(addprefix tests/survivors/,cluster106_ready.tcl cluster106_idle.tcl cluster106_pair.sv release_window.sv \
	  cluster106.sby) $(CLUSTER106)/
	@$(call survivor_task,$(CLUSTER106),cluster106.sby,ready,PASS,0) || \
	  { echo "cluster 106: FAIL (no proof of the ready registers)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@$(call survivor_task,$(CLUSTER106),cluster106.sby,ready_fault,FAIL,2) || \
	  { echo "cluster 106: FAIL (the ready registers never differed)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@$(call survivor_task,$(CLUSTER106),cluster106.sby,idle,PASS,0) || \
	  { echo "cluster 106: FAIL (no proof of the idle crossbar)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@$(call survivor_task,$(CLUSTER106),cluster106.sby,idle_fault,FAIL,2) || \
	  { echo "cluster 106: FAIL (no request came even after the window)" >> $(SURVIVORS_VERDICTS); exit 1; }
	@echo "cluster 106: PROVED equivalent in functional mode (crossbar requests masked by the ready registers)" \
	  | tee -a $(SURVIVORS_VERDICTS)
