# Deep-memory derivative settings, over the release settings of both levels
# Every value here is an override, so the later defaults of the make files and the cluster settings keep it.

# Sources and builds; a trial may point DM_RTL_DIR and DM_BUILD elsewhere
DM_RTL_DIR ?= build/dm/src/rtl
DM_BUILD ?= build/dm
override RTL_DIR := $(DM_RTL_DIR)
override RTL_FILES := $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TILE_MODULES)))
override DESIGN := lec_tile_dm
override TILE_BUILD := $(DM_BUILD)/tile
override TILE_DESIGN_DIR := flow/dm/tile
override TILE_DESIGN_FILES := $(addprefix flow/dm/tile/,floorplan.tcl setup.tcl)
override CLUSTER_BUILD := $(DM_BUILD)/cluster
override CLUSTER_DESIGN := lec_cluster_dm
override HANDOFF := $(DM_BUILD)/handoff
override READBACK := $(DM_BUILD)/readback
override SIGNOFF_TILE := signoff/tile_dm.toml
override SIGNOFF_CLUSTER := signoff/cluster_dm.toml
override TILE_LIMITS := signoff/tile_dm.limits.toml
override PICTURE_DIR := doc/figures/dm

# Threads, pinned so that a run beside another build repeats exactly; a command line may set others
PNR_THREADS := 7
SYNTH_THREADS := 7
override CLUSTER_THREADS := 7

# Tile: release 1.2's outline, floorplan, pins and settings under the derivative's name
override TILE_NAME := lec_tile_dm
override TILE_LEF = $(TILE_VIEW_DIR)/lec_tile_dm.lef
override TILE_SLOW_LIB = $(TILE_VIEW_DIR)/lec_tile_dm_slow.lib
override TILE_FAST_LIB = $(TILE_VIEW_DIR)/lec_tile_dm_fast.lib
export TILE_NAME
# Release 1.2's tile abstract, which the derivative's must equal in outline and pins
DM_TILE_REFERENCE_LEF := build/tile/results/lec_tile.lef

# Cluster: the bank SRAMs and the cluster's module list with the new wrapper in place of release 1.2's
DM_SRAM := fakeram7_2048x39
override CLUSTER_MACRO_LEFS = $(PLATFORM_DIR)/lef/$(DM_SRAM).lef $(TILE_LEF)
override CLUSTER_MACRO_LIBS := $(LIB_DIR)/$(DM_SRAM).lib
override CLUSTER_RTL_FILES := $(filter-out %/sram_256x64.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
override CLUSTER_GDS_ALLOW_EMPTY := fakeram.*
override CLUSTER_DESIGN_DIR := flow/dm/cluster
override CLUSTER_PICTURE_MACROS := $(DM_SRAM) SRAM
export DM_SRAM

# Bank SRAMs in pairs, each pair around a channel centred at the given x, by default facing it under the channels
# between tile columns 0 and 1 and between 2 and 3; banks from west to east, pins east in MY and west in R0
DM_SRAM_PAIRS ?= 67.986 204.498
DM_SRAM_CHANNEL ?= 20
DM_SRAM_ORIENTATIONS ?= MY R0 MY R0
# Levels of logic in front of a gearbox's registers that join its region
DM_CONE_DEPTH ?= 8
# Width of the strip along the east die edge that the east port region leaves to the port buffers, um
DM_PORT_BUFFER_STRIP ?= 2
export DM_SRAM_PAIRS DM_SRAM_CHANNEL DM_SRAM_ORIENTATIONS DM_CONE_DEPTH DM_PORT_BUFFER_STRIP

# Constraints: release 1.2's, with the 10% derate of a typical-only view on the new SRAM
override CLUSTER_SDC := constraints/dm/cluster_func.sdc
override CLUSTER_SHIFT_SDC := constraints/dm/cluster_shift.sdc

# Flat timing and area scripts with the derivative's names
override FLAT_SCRIPTS := flow/dm/flat
override CLUSTER_AREA_SCRIPT := flow/dm/flat/cluster_area.tcl
override CLUSTER_AREA_TABLE := flow/dm/flat/area_table.tcl
override TILE_PAIRS_SCRIPT := flow/dm/flat/flat_timing.tcl

# Pins where release 1.2 has them, from its table, on the same die
export CLUSTER_PINS := flow/1ghz/cluster/pins.tsv

# Supply drop: the plan's power of the new SRAM (the line through the specification's two SRAM figures)
override CLUSTER_IR_SCRIPT := flow/dm/cluster/ir.tcl
override CLUSTER_SRAM_MW := 8.3
