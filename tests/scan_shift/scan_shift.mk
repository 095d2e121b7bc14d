# Scan shift simulation of the routed tile and cluster

SCAN_SHIFT_BUILD := build/scan_shift
SCAN_SHIFT_BITS := 300
SCAN_SHIFT_MARGIN := 40
SCAN_SHIFT_SEED := 1
SCAN_SHIFT_SIM := tools/gate_sim.sh
SCAN_SHIFT_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_CELLS = $(wildcard $(SCAN_SHIFT_CELL_DIR)/asap7sc7p5t_*.v) $(SCAN_SHIFT_CELL_DIR)/empty.v
SCAN_SHIFT_TILE_NETLIST = $(TILE_RESULTS)/$(FINAL_STAGE).v
SCAN_SHIFT_CLUSTER_NETLIST = $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v

# Trace and shift one level: level, netlist, tile netlist, memory models, output folder
scan_shift = python3 tests/scan_shift/scan_shift.py --level $(1) --netlist $(2) $(if $(3),--tile-netlist $(3)) \
  --cells $(SCAN_SHIFT_CELLS) --models $(4) --bench tests/scan_shift/scan_shift_tb.sv --simulator $(SCAN_SHIFT_SIM) \
  --bits $(SCAN_SHIFT_BITS) --margin $(SCAN_SHIFT_MARGIN) --seed $(SCAN_SHIFT_SEED) --out $(5)

.PHONY: scan-shift scan-shift-tile scan-shift-cluster scan-shift-fault

# The netlists are taken as they stand and never rebuilt. The cluster's tiles are bound to the tile netlist
# that the cluster was built with.
scan-shift: scan-shift-tile scan-shift-cluster

scan-shift-tile:
	@$(call scan_shift,tile,$(SCAN_SHIFT_TILE_NETLIST),,tb/models/fakeram_256x128.v,$(SCAN_SHIFT_BUILD)/tile)

scan-shift-cluster:
	@$(call scan_shift,cluster,$(SCAN_SHIFT_CLUSTER_NETLIST),$(TILE_NETLIST),\
	  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v,$(SCAN_SHIFT_BUILD)/cluster)

# The same check on two damaged copies of the tile, which it must fail: one with a chain cut at the SI pin of a
# flop, found by the trace, and one with the core divider's clock gate out of bypass, found only in simulation
SCAN_SHIFT_FAULT := $(SCAN_SHIFT_BUILD)/fault
SCAN_SHIFT_FAULT_FLOP := cycle_go_q
SCAN_SHIFT_FAULT_GATE := u_clock_div/u_gate/u_icg
scan-shift-fault:
	@mkdir -p $(SCAN_SHIFT_FAULT)
	@echo "scan shift: tile with the SI pin of $(SCAN_SHIFT_FAULT_FLOP) tied low"
	@perl -0777 -pe 's{(\\\Q$(SCAN_SHIFT_FAULT_FLOP)\E\S*\s+\([^;]*?\.SI\()[^)]*\)}{$${1}1\x27b0)} or die "no flop\n"' \
	  $(SCAN_SHIFT_TILE_NETLIST) > $(SCAN_SHIFT_FAULT)/cut.v
	@if $(call scan_shift,tile,$(SCAN_SHIFT_FAULT)/cut.v,,tb/models/fakeram_256x128.v,$(SCAN_SHIFT_FAULT)/cut) \
	    | tee $(SCAN_SHIFT_FAULT)/cut.log; then echo "scan shift: the check passed a cut chain"; exit 1; fi
	@grep -q 'chain 0 is broken' $(SCAN_SHIFT_FAULT)/cut.log
	@echo "scan shift: tile with the SE pin of $(SCAN_SHIFT_FAULT_GATE) tied low"
	@perl -0777 -pe 's{(\\\Q$(SCAN_SHIFT_FAULT_GATE)\E\s+\([^;]*?\.SE\()[^)]*\)}{$${1}1\x27b0)} or die "no gate\n"' \
	  $(SCAN_SHIFT_TILE_NETLIST) > $(SCAN_SHIFT_FAULT)/gate.v
	@if $(call scan_shift,tile,$(SCAN_SHIFT_FAULT)/gate.v,,tb/models/fakeram_256x128.v,$(SCAN_SHIFT_FAULT)/gate) \
	    | tee $(SCAN_SHIFT_FAULT)/gate.log; then echo "scan shift: the check passed a gated clock"; exit 1; fi
	@grep -q 'chain 0 FAIL at bit' $(SCAN_SHIFT_FAULT)/gate.log
	@echo "scan shift: both damaged tiles failed, as they must"
