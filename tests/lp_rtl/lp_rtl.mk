# SRAM clock gates, release 1.2 RTL against the low-power RTL in lockstep

LP_RTL_BUILD := build/lp_rtl
LP_RTL_SIM := tools/rtl_sim.sh
LP_RTL_TIME_LIMIT := 60
LP_RTL_CASES := tests/cases/lp_rtl
LP_RTL_PATCHED = $(or $(LP_SRC),build/lp/src)/rtl
LP_RTL_GATE = $(LP_RTL_PATCHED)/clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v
LP_RTL_SHARED_instr_mem = $(ECO_RTL_DIR)/sram_256x128.sv tb/models/fakeram_256x128.v
LP_RTL_SHARED_emem = $(addprefix $(ECO_RTL_DIR)/,flit_buffer.sv rr_arbiter.sv sram_256x64.sv) tb/models/fakeram_256x64.v

# Run the bench of one block: $(call lp_rtl_run,block,patched source,out folder). The release 1.2 copy is renamed
# to block_base and the patched one to block_lp, and they share the SRAM wrapper and models. Only exit 0 with a
# clean summary passes.
lp_rtl_run = status=0; mkdir -p $(3); \
  sed 's/^module $(1) /module $(1)_base /' $(ECO_RTL_DIR)/$(1).sv > $(3)/$(1)_base.sv; \
  sed 's/^module $(1) /module $(1)_lp /' $(2) > $(3)/$(1)_lp.sv; \
  if ! grep -q '^module $(1)_base ' $(3)/$(1)_base.sv || ! grep -q '^module $(1)_lp ' $(3)/$(1)_lp.sv; then \
    echo "lockstep: no module $(1) to rename in $(ECO_RTL_DIR)/$(1).sv or $(2)"; echo "lockstep: $(1) FAIL"; exit 1; fi; \
  printf '%s\n' $(abspath $(3)/$(1)_base.sv $(3)/$(1)_lp.sv $(LP_RTL_SHARED_$(1)) $(LP_RTL_GATE) \
    tests/lp_rtl/$(1)_lockstep_tb.sv) > $(3)/files.f; \
  echo "lockstep: $(1) simulation, log $(3)/sim.log"; \
  timeout $(LP_RTL_TIME_LIMIT) $(LP_RTL_SIM) $(3)/files.f $(1)_lockstep_tb > $(3)/sim.log 2>&1 || status=$$?; \
  grep '^lockstep $(1):' $(3)/sim.log || true; \
  [ $$status -eq 0 ] || echo "lockstep: $(1) simulation ended with exit $$status"; \
  if [ $$status -eq 0 ] && grep -q '^lockstep $(1): [1-9][0-9]* cycles compared, [1-9][0-9]* with 1.2 known, 0 mismatches, PASS$$' \
    $(3)/sim.log; then echo "lockstep: $(1) PASS"; else echo "lockstep: $(1) FAIL"; exit 1; fi

.PHONY: lp-rtl-sources lp-rtl-lockstep lp-rtl-lockstep-fault

lp-rtl-sources:
	@$(MAKE) --no-print-directory eco-src
	@$(MAKE) --no-print-directory GRADE=lp lp-src

# Both benches run, and either one failing fails the target
lp-rtl-lockstep: lp-rtl-sources
	@status=0; \
	( $(call lp_rtl_run,instr_mem,$(LP_RTL_PATCHED)/instr_mem.sv,$(LP_RTL_BUILD)/instr_mem) ) || status=1; \
	( $(call lp_rtl_run,emem,$(LP_RTL_PATCHED)/emem.sv,$(LP_RTL_BUILD)/emem) ) || status=1; \
	exit $$status

# Damage a copy of a patched block and run its bench, which must fail with a mismatch at the named output:
# $(call lp_rtl_fault,block,case,output pattern,description)
LP_RTL_FAULT := $(LP_RTL_BUILD)/fault
define lp_rtl_fault
	@echo "lockstep: $(1) with $(4)"
	@mkdir -p $(LP_RTL_FAULT)/$(2)
	@sed -f $(LP_RTL_CASES)/$(2).sed $(LP_RTL_PATCHED)/$(1).sv > $(LP_RTL_FAULT)/$(2)/$(1).sv
	@if cmp -s $(LP_RTL_PATCHED)/$(1).sv $(LP_RTL_FAULT)/$(2)/$(1).sv; then \
	  echo "lockstep: $(LP_RTL_CASES)/$(2).sed changed nothing in $(1).sv"; exit 1; fi
	@if ( $(call lp_rtl_run,$(1),$(LP_RTL_FAULT)/$(2)/$(1).sv,$(LP_RTL_FAULT)/$(2)/run) ); then \
	  echo "lockstep: the bench passed $(1) with $(4)"; exit 1; fi
	@grep -q '^lockstep $(1): cycle [0-9]* $(3) 1.2 [0-9a-f]* patched [0-9a-fx]* MISMATCH$$' \
	  $(LP_RTL_FAULT)/$(2)/run/sim.log
	@echo "lockstep: $(1) with $(4) failed, as it must"
endef

lp-rtl-lockstep-fault: lp-rtl-sources
	$(call lp_rtl_fault,instr_mem,instr_mem_no_after_write,rdata\[[0-9]\],a gate closed at the clock after a write)
	$(call lp_rtl_fault,instr_mem,instr_mem_no_reset_read,rdata\[[0-9]\],a gate closed at the first clock after reset)
	$(call lp_rtl_fault,emem,emem_no_write_clock,rsp_data\[[0-9]\],a gate that opens for reads only)
