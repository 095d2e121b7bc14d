# Reset from unknown state, cluster RTL

RESET_X_BUILD := build/reset_x
RESET_X_IDLE := 400
RESET_X_SIM := tools/gate_sim.sh
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
RESET_X_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
RESET_X_GATE = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

reset_x = python3 tests/reset_x/reset_x.py --bench $(RESET_X_BENCH) --simulator $(RESET_X_SIM) \
  --cells $(RESET_X_GATE) --models $(RESET_X_MODELS) --idle $(RESET_X_IDLE)

.PHONY: reset-x reset-x-fault

reset-x:
	@$(reset_x) --sources $(RESET_X_RTL) --out $(RESET_X_BUILD)/rtl

# The same check on a damaged copy of the RTL, which it must fail: the sequencer's cycle_parity_q without its reset
RESET_X_FAULT := $(RESET_X_BUILD)/fault
reset-x-fault:
	@mkdir -p $(RESET_X_FAULT)
	@echo "reset x: sequencer without the reset of cycle_parity_q"
	@perl -0777 -pe 's/\n[ \t]*cycle_parity_q <= 1.b0;// or die "no reset of cycle_parity_q\n"' \
	  $(RTL_DIR)/sequencer.sv > $(RESET_X_FAULT)/sequencer.sv
	@if $(reset_x) --out $(RESET_X_FAULT)/run \
	    --sources $(filter-out $(RTL_DIR)/sequencer.sv,$(RESET_X_RTL)) $(RESET_X_FAULT)/sequencer.sv \
	    | tee $(RESET_X_FAULT)/run.log; then echo "reset x: the check passed a register without reset"; exit 1; fi
	@grep -q 'u_tile_0.cycle_parity  *never .* FAIL' $(RESET_X_FAULT)/run.log
	@echo "reset x: the damaged cluster failed, as it must"
