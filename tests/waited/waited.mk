# WAITED set over clear, release 1.2 register block

WAITED_BUILD := build/waited
WAITED_SIM := tools/rtl_sim.sh
WAITED_BENCH := tests/waited/waited_tb.sv
WAITED_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
WAITED_TIME_LIMIT := 60

# Run the bench on one copy of the register block: $(call waited_run,tile_regs.sv,out folder). The revision
# field is made of the kit's tie cells, so their models are read too. Only exit 0 with a clean summary passes.
waited_run = status=0; mkdir -p $(2) && \
  printf '%s\n' $(abspath $(1) $(ECO_RTL_DIR)/revision.sv $(WAITED_CELLS) $(WAITED_BENCH)) > $(2)/files.f && \
  echo "waited: simulation of $(1), log $(2)/sim.log" && \
  timeout $(WAITED_TIME_LIMIT) $(WAITED_SIM) $(2)/files.f waited_tb > $(2)/sim.log 2>&1 || status=$$?; \
  grep '^waited:' $(2)/sim.log || true; \
  [ $$status -eq 0 ] || echo "waited: the simulation ended with exit $$status"; \
  if [ $$status -eq 0 ] && grep -q '^waited: [0-9]* checks, 0 failed$$' $(2)/sim.log; then echo "waited: PASS"; \
  else echo "waited: FAIL"; exit 1; fi

.PHONY: waited waited-fault

waited:
	@$(MAKE) --no-print-directory eco-src
	@$(call waited_run,$(ECO_RTL_DIR)/tile_regs.sv,$(WAITED_BUILD)/rtl)

# The same bench on a copy of the register block in which the clear wins, which it must fail
WAITED_FAULT := $(WAITED_BUILD)/fault
WAITED_CASE := tests/cases/waited/clear_wins.sed
waited-fault:
	@$(MAKE) --no-print-directory eco-src
	@mkdir -p $(WAITED_FAULT)
	@echo "waited: register block in which a write of 1 to WAITED wins over its set"
	@sed -f $(WAITED_CASE) $(ECO_RTL_DIR)/tile_regs.sv > $(WAITED_FAULT)/tile_regs.sv
	@if cmp -s $(ECO_RTL_DIR)/tile_regs.sv $(WAITED_FAULT)/tile_regs.sv; then \
	  echo "waited: $(WAITED_CASE) changed nothing in tile_regs.sv"; exit 1; fi
	@if ( $(call waited_run,$(WAITED_FAULT)/tile_regs.sv,$(WAITED_FAULT)/run) ); then \
	  echo "waited: the bench passed a register block in which the clear wins"; exit 1; fi
	@grep -q '^waited: set and clear in one cycle from 0: ERRORS 0x00000000, expected 0x00000004 FAIL$$' \
	  $(WAITED_FAULT)/run/sim.log
	@echo "waited: the clear-wins register block failed, as it must"
