# Clock gate balance

# Registers behind the inserted clock gates against the rest of their clock, in the tile alone and in the flat
# cluster. The checks take the layouts as they stand and never rebuild them.
GATE_BALANCE_DIR ?= build/gate_balance/$(or $(GRADE),release)
GATE_BALANCE_THREADS := 4
GATE_BALANCE_TOLERANCE_PS ?= 50
GATE_BALANCE_SKEW_PS ?= $(CLOCK_SKEW_MAX)
# Netlist and parasitics of the tile alone, without their extension; the cluster's copy of the tile
# ($(TILE_VIEW_DIR)/lec_tile) can stand in for the tile's own results
GATE_BALANCE_TILE ?= $(TILE_RESULTS)/$(FINAL_STAGE)
# Scan shift holds test_mode and scan_en at 1, which also hold the test enables of the divider gates and the
# inserted gates, so both are freed there to keep every gated register clocked.
GATE_BALANCE_FREE_PORTS_func :=
GATE_BALANCE_FREE_PORTS_shift := $(CLOCK_FREE_PORTS_shift) $(SCAN_ENABLE)

balance_libs = $(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS)
balance_common = BALANCE_MODE=$(2) BALANCE_CORNER=$(3) BALANCE_TOLERANCE_PS=$(GATE_BALANCE_TOLERANCE_PS) \
  BALANCE_SKEW_PS=$(GATE_BALANCE_SKEW_PS) BALANCE_FREE_PORTS="$(GATE_BALANCE_FREE_PORTS_$(2))"
balance_tile = BALANCE_LEVEL=tile BALANCE_LIBS="$(call balance_libs,$(2))" BALANCE_SDC=$(subst %,$(1),$(MODE_SDC)) \
  BALANCE_TILE_NETLIST=$(GATE_BALANCE_TILE).v BALANCE_TILE_SPEF=$(GATE_BALANCE_TILE).spef \
  BALANCE_ROOT_REGISTERS=
balance_cluster = BALANCE_LEVEL=cluster BALANCE_LIBS="$(call balance_libs,$(2)) $(CLUSTER_MACRO_LIBS)" \
  BALANCE_SDC=$(if $(filter func,$(1)),$(CLUSTER_SDC),$(CLUSTER_SHIFT_SDC)) \
  BALANCE_CLUSTER_NETLIST=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v BALANCE_CLUSTER_SPEF=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef \
  BALANCE_TILE_NETLIST=$(TILE_NETLIST) BALANCE_TILE_SPEF=$(TILE_SPEF) BALANCE_ROOT_REGISTERS="$(CLUSTER_ROOT_REGISTERS)"

# Run one session: level, mode, corner, folder. A failed session is noted and the others go on;
# the log keeps every judged gate, and the console shows the rest and the failures.
define balance_run
	@mkdir -p $(4)
	@start=$$(date +%s); $(call balance_$(1),$(2),$(3)) $(call balance_common,$(1),$(2),$(3)) BALANCE_OUT=$(4) \
	  $(PNR_TOOL) scripts/gate_balance.tcl > $(4)/balance_$(2)_$(3).log 2>&1 \
	  || echo "$(1) $(2) $(3)" >> $(GATE_BALANCE_DIR)/failed; \
	  echo "gate balance: $(1) $(2) $(3) took $$(( $$(date +%s) - start )) s" >> $(4)/balance_$(2)_$(3).log
	@grep -h "^gate balance:\|^Error" $(4)/balance_$(2)_$(3).log | grep -v "^gate balance: .* gate .* PASS$$" || true
endef

.PHONY: gate-balance gate-balance-fault
gate-balance: PNR_THREADS := $(GATE_BALANCE_THREADS)
gate-balance:
	@mkdir -p $(GATE_BALANCE_DIR)
	@rm -f $(GATE_BALANCE_DIR)/failed
	$(call balance_run,tile,func,slow,$(GATE_BALANCE_DIR)/tile)
	$(call balance_run,tile,shift,slow,$(GATE_BALANCE_DIR)/tile)
	$(call balance_run,tile,func,fast,$(GATE_BALANCE_DIR)/tile)
	$(call balance_run,tile,shift,fast,$(GATE_BALANCE_DIR)/tile)
	$(call balance_run,cluster,func,slow,$(GATE_BALANCE_DIR)/cluster)
	$(call balance_run,cluster,shift,slow,$(GATE_BALANCE_DIR)/cluster)
	$(call balance_run,cluster,func,fast,$(GATE_BALANCE_DIR)/cluster)
	$(call balance_run,cluster,shift,fast,$(GATE_BALANCE_DIR)/cluster)
	@if [ -e $(GATE_BALANCE_DIR)/failed ]; then sed 's/^/gate balance: failed /' $(GATE_BALANCE_DIR)/failed; \
	  echo "gate balance: FAIL"; exit 1; fi
	@echo "gate balance: PASS"

# The check on damaged copies of the tile's final netlist, each of which it must fail with the message in the
# case's expect file, GATE standing for the damaged gate. The copy keeps the tile's parasitics, so the new nets
# have none.
GATE_BALANCE_CASES := $(dir $(wildcard tests/cases/gate_balance/*/damage))
gate-balance-fault: PNR_THREADS := $(GATE_BALANCE_THREADS)
gate-balance-fault:
	@[ -n "$(GATE_BALANCE_CASES)" ] || { echo "gate balance: no damaged cases in tests/cases/gate_balance"; exit 1; }
	@for case in $(GATE_BALANCE_CASES); do \
	  folder=$(GATE_BALANCE_DIR)/fault/$$(basename $$case); rm -rf $$folder; mkdir -p $$folder; \
	  echo "gate balance: damaged case $$case"; \
	  python3 scripts/gate_balance_damage.py $(GATE_BALANCE_TILE).v $$case $$folder; \
	  start=$$(date +%s); \
	  if $(call balance_tile,func,slow) $(call balance_common,tile,func,slow) BALANCE_OUT=$$folder \
	      BALANCE_TILE_NETLIST=$$folder/lec_tile.v $(PNR_TOOL) scripts/gate_balance.tcl > $$folder/balance.log 2>&1; then \
	    echo "gate balance: the damaged case $$case passed"; exit 1; fi; \
	  echo "gate balance: damaged case took $$(( $$(date +%s) - start )) s"; \
	  grep -E -f $$folder/expect $$folder/balance.log || { echo "gate balance: $$case failed without its message"; exit 1; }; \
	  grep -A5 "^gate balance: worst gates" $$folder/balance.log; \
	  grep "^gate balance: tile func slow FAIL" $$folder/balance.log; \
	done
