# Tools and their options

# Synthesis
GATESYN := gatesyn
SYNTH_THREADS := 8
SYNTH_EFFORT := high
SYNTH_SCRIPT ?= tools/synth.tcl
synth_tool = $(GATESYN) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# Place and route
LAYPNR := laypnr
PNR_THREADS := 8
PNR_EFFORT := normal
PNR_TOOL = $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS)
FLOW_HOOKS := tools/hooks/laypnr.tcl

# Simulation and equivalence
POPPY := poppy
EQCHECK := eqcheck

export SYNTH_THREADS SYNTH_EFFORT PNR_EFFORT FLOW_HOOKS

include tools/equiv.mk

# Power estimate of the tile's layout on the workload dump of its ports, by the router's own simulation; a quick
# figure between sign-off runs, about 3% above the sign-off command's on release 1.2
POWER_ESTIMATE := tools/power_estimate.tcl
.PHONY: tile-power-estimate
tile-power-estimate:
	@mkdir -p $(TILE_LOGS)
	@$(tile_env) STAGE=$(FINAL_STAGE) CORNERS=typical POWER_VCD=$(POWER_VCD) POWER_SCOPE=$(POWER_SCOPE) \
	  $(PNR_TOOL) -log $(TILE_LOGS)/power_estimate.log $(POWER_ESTIMATE) > /dev/null
	@grep -A10 '^report_power:' $(TILE_LOGS)/power_estimate.log
