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
