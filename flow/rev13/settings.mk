# Release 1.3 settings at 850 MHz, over the release settings of both levels
# Every value here is an override, so the later defaults of the make files and the cluster settings keep it.

# Sources and builds
override RTL_DIR := build/rev13/src/rtl
override RTL_FILES := $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TILE_MODULES)))
override TILE_BUILD := build/rev13/tile
override CLUSTER_BUILD := build/rev13/cluster
override HANDOFF := build/rev13/handoff
override READBACK := build/rev13/readback
override SIGNOFF_TILE := signoff/tile_rev13.toml
override SIGNOFF_CLUSTER := signoff/cluster_rev13.toml
override PICTURE_DIR := doc/figures/rev13

# Threads, pinned so that a run beside another build repeats exactly; a command line may set others
PNR_THREADS := 7
SYNTH_THREADS := 7
override CLUSTER_THREADS := 7

# Cluster design scripts: the 1 GHz grade's, which are release 1.2's with the pins placed where release 1.2 has
# them, so that 1.3 drops into 1.2's place on the die, and spare groups beside the logic too
override CLUSTER_DESIGN_DIR := flow/rev13/cluster
export CLUSTER_PINS := flow/1ghz/cluster/pins.tsv
