# Divider phase simulation of the cluster

DIVIDER_PHASE_BUILD := build/divider_phase
DIVIDER_PHASE_WINDOW := 64
DIVIDER_PHASE_SHIFT := 300
DIVIDER_PHASE_SEED := 1
DIVIDER_PHASE_SIM := tools/gate_sim.sh
DIVIDER_PHASE_BENCH := tests/divider_phase/divider_phase_tb.sv
DIVIDER_PHASE_RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
DIVIDER_PHASE_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
DIVIDER_PHASE_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
DIVIDER_PHASE_GATE = $(addprefix $(DIVIDER_PHASE_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
DIVIDER_PHASE_CELLS = $(wildcard $(DIVIDER_PHASE_CELL_DIR)/asap7sc7p5t_*.v) $(DIVIDER_PHASE_CELL_DIR)/empty.v
DIVIDER_PHASE_NETLIST = $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v
DIVIDER_PHASE_TILE_NETLIST = $(TILE_RESULTS)/$(FINAL_STAGE).v

divider_phase = python3 tests/divider_phase/divider_phase.py --bench $(DIVIDER_PHASE_BENCH) \
  --simulator $(DIVIDER_PHASE_SIM) --models $(DIVIDER_PHASE_MODELS) --window $(DIVIDER_PHASE_WINDOW) \
  --shift $(DIVIDER_PHASE_SHIFT) --seed $(DIVIDER_PHASE_SEED)

.PHONY: divider-phase divider-phase-rtl divider-phase-netlist divider-phase-fault

divider-phase: divider-phase-rtl divider-phase-netlist

# The RTL reads the kit's clock-gate model
divider-phase-rtl:
	@$(divider_phase) --level rtl --sources $(DIVIDER_PHASE_RTL) --cells $(DIVIDER_PHASE_GATE) \
	  --out $(DIVIDER_PHASE_BUILD)/rtl

# The netlists are taken as they stand and never rebuilt. The tiles are bound to the final tile netlist, because
# the check probes the clock gate of each tile's divider.
divider-phase-netlist:
	@$(divider_phase) --level netlist --netlist $(DIVIDER_PHASE_NETLIST) --tile-netlist $(DIVIDER_PHASE_TILE_NETLIST) \
	  --cells $(DIVIDER_PHASE_CELLS) --out $(DIVIDER_PHASE_BUILD)/netlist

# The same check on a damaged copy of the RTL, which it must fail: tile 3 takes its divider clear from a
# second register stage
DIVIDER_PHASE_FAULT := $(DIVIDER_PHASE_BUILD)/fault
divider-phase-fault:
	@mkdir -p $(DIVIDER_PHASE_FAULT)
	@echo "divider phase: tile 3 with the divider clear one register later"
	@perl -0777 -pe 's/module clock_div\b/module clock_div_late/ or die "no module\n"; \
	  s/(\n([ \t]*)logic\s+clear_q;)/$$1\n$${2}logic clear_early_q;/ or die "no clear_q\n"; \
	  s/clear_q <= div_clear;/clear_early_q <= div_clear;\n    clear_q <= clear_early_q;/ or die "no clear\n"' \
	  $(RTL_DIR)/clock_div.sv > $(DIVIDER_PHASE_FAULT)/clock_div_late.sv
	@perl -0777 -pe 's/module lec_tile\b/module lec_tile_late/ or die "no module\n"; \
	  s/\bclock_div #/clock_div_late #/ or die "no divider\n"' \
	  $(RTL_DIR)/lec_tile.sv > $(DIVIDER_PHASE_FAULT)/lec_tile_late.sv
	@perl -0777 -pe 's/\blec_tile u_tile_3\b/lec_tile_late u_tile_3/ or die "no tile 3\n"' \
	  $(RTL_DIR)/lec_cluster.sv > $(DIVIDER_PHASE_FAULT)/lec_cluster.sv
	@if $(divider_phase) --level rtl --cells $(DIVIDER_PHASE_GATE) --out $(DIVIDER_PHASE_FAULT)/run \
	    --sources $(filter-out $(RTL_DIR)/lec_cluster.sv,$(DIVIDER_PHASE_RTL)) \
	    $(addprefix $(DIVIDER_PHASE_FAULT)/,clock_div_late.sv lec_tile_late.sv lec_cluster.sv) \
	    | tee $(DIVIDER_PHASE_FAULT)/run.log; then echo "divider phase: the check passed a late divider"; exit 1; fi
	@grep -q 'power-up reset: tile 3 first rises on edge' $(DIVIDER_PHASE_FAULT)/run.log
	@echo "divider phase: the damaged cluster failed, as it must"
