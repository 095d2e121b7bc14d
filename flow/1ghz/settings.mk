# 1 GHz grade settings, over the release settings of both levels
# Every value here is an override, so the later defaults of the make files and the cluster settings keep it.

# Sources and builds
override RTL_DIR := build/rev13/src/rtl
override RTL_FILES := $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TILE_MODULES)))
override TILE_BUILD := build/1ghz/tile
override FINAL_STAGE := 7_trim
override CLUSTER_BUILD := build/1ghz/cluster
override CLUSTER_FINAL := 8_eco
override HANDOFF := build/1ghz/handoff
override READBACK := build/1ghz/readback
override SIGNOFF_TILE := signoff/tile_1ghz.toml
override SIGNOFF_CLUSTER := signoff/cluster_1ghz.toml

# Threads, pinned so that a run beside the release 1.2 rebuild repeats exactly; a command line may set others
PNR_THREADS := 7
SYNTH_THREADS := 7
override CLUSTER_THREADS := 7

# Constraints and limits
override SDC_FILE := constraints/1ghz/tile_func.sdc
override MODE_SDC := constraints/1ghz/tile_%.sdc
override TILE_LIMITS := signoff/tile_1ghz.limits.toml
override CLUSTER_SDC := constraints/1ghz/cluster_func.sdc
override CLUSTER_SHIFT_SDC := constraints/1ghz/cluster_shift.sdc
override HANDOFF_SDC_DIR := constraints/1ghz

# Spares: a second AO22 in every group, and groups 12 um apart, so that every logic cell keeps a whole group within
# the plan's distance
override SPARE_GATES := INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1
override SPARE_PITCH := 12

# Cluster ECO from the west input trim
override CLUSTER_ECO_FROM := 7_trim
override CLUSTER_ECO_SCRIPT := flow/1ghz/cluster_eco.tcl


# Read-back of the hand-off views at the grade's period
override READBACK_TIMING := build/1ghz/readback_timing.tcl

# Cluster design scripts: release 1.2's, with the pins placed where release 1.2 has them
override CLUSTER_DESIGN_DIR := flow/1ghz/cluster
export CLUSTER_PINS := flow/1ghz/cluster/pins.tsv
override PICTURE_DIR := doc/figures/1ghz
