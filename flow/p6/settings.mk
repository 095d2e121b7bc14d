# Six-processor derivative settings, over the release settings of both levels
# Every value here is an override, so the later defaults of the make files and the cluster settings keep it.

# Sources and builds; a trial may point P6_RTL_DIR and P6_BUILD elsewhere
P6_RTL_DIR ?= build/p6/src/rtl
P6_BUILD ?= build/p6
override RTL_DIR := $(P6_RTL_DIR)
override RTL_FILES := $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TILE_MODULES)))
override DESIGN := lec_tile_p6
override TILE_BUILD := $(P6_BUILD)/tile
override TILE_DESIGN_DIR := flow/p6/tile
override TILE_DESIGN_FILES := $(addprefix flow/p6/tile/,floorplan.tcl setup.tcl)
override CLUSTER_BUILD := $(P6_BUILD)/cluster
override CLUSTER_DESIGN := lec_cluster_p6
override TILE_DESIGN_NAME := lec_tile_p6
override HANDOFF := $(P6_BUILD)/handoff
override READBACK := $(P6_BUILD)/readback
override SIGNOFF_TILE := signoff/tile_p6.toml
override SIGNOFF_CLUSTER := signoff/cluster_p6.toml
override TILE_LIMITS := signoff/tile_p6.limits.toml
override PICTURE_DIR := doc/figures/p6

# Threads, pinned so that a run beside another build repeats exactly; a command line may set others
PNR_THREADS := 7
SYNTH_THREADS := 7
override CLUSTER_THREADS := 7

# Floorplan: three SRAMs across the north end (doc/plan.rst, Six-processor derivative)
override CORE_SIZE := 71.604 143.100
RAM_WEST_CHANNEL := 12
# Region of the ring node at the south edge, centred on the ring pins: width and depth in um
RING_REGION := 20 10
# Region of the sequencer below the SRAMs, centred where the second and third meet: width and depth in um
SEQUENCER_REGION := 26 12
override FLOORPLAN_VARS += RAM_WEST_CHANNEL RING_REGION SEQUENCER_REGION
export RAM_WEST_CHANNEL RING_REGION SEQUENCER_REGION

# Own check of the placed tile: the three SRAMs' arrangement, and channels that leave room for pin access
override TILE_CHECK := flow/p6/tile/check.tcl
override TILE_CHECK_FAULT := flow/p6/tile/check_fault.tcl
CHANNEL_MIN_WIDTH := 5
# Placement buffers each processor's result, which drives 64 window flops where release 1.2's drove 32, and the
# derivative's placed tile stood 4.2 points over its start (tile-31): the check allows 6 where release 1.2's allows 4
override UTILIZATION_GROWTH := 6
override CHECK_VARS += CHANNEL_MIN_WIDTH
export CHANNEL_MIN_WIDTH

# Cluster: release 1.2's floorplan and scripts at the derivative's tile pitch, with the tile's own name
override CLUSTER_DESIGN_DIR := flow/p6/cluster
override TILE_NAME := lec_tile_p6
override TILE_LEF = $(TILE_VIEW_DIR)/lec_tile_p6.lef
override TILE_SLOW_LIB = $(TILE_VIEW_DIR)/lec_tile_p6_slow.lib
override TILE_FAST_LIB = $(TILE_VIEW_DIR)/lec_tile_p6_fast.lib
override CLUSTER_IR_SCRIPT := flow/p6/cluster/ir.tcl
export TILE_NAME
# Pins on release 1.2's sides and in its order, from its table, each moved with its edge: the table's die, and
# the west side of the ring's channel in release 1.2 (2.592 + 68.256 + 62.532 um)
export CLUSTER_PINS := flow/1ghz/cluster/pins.tsv
export CLUSTER_PINS_WIDTH := 272.484
export CLUSTER_PINS_HEIGHT := 436.050
export CLUSTER_PINS_RING_LEFT := 133.380
# Flat timing and area scripts with the derivative's names
override FLAT_SCRIPTS := flow/p6/flat
override CLUSTER_AREA_SCRIPT := flow/p6/flat/cluster_area.tcl
override CLUSTER_AREA_TABLE := flow/p6/flat/area_table.tcl
# Outline from the tile's: four tiles and three channels across (2 x 2.592 + 3 x 79.488 + 73.764 um), 1.6 times as
# tall, on whole rows
override CLUSTER_DIE := 317.412 507.870
override TILE_PAIRS_SCRIPT := flow/p6/flat/flat_timing.tcl

