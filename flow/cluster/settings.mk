# Cluster settings, by stage of the flow

# Design and views of the tile
CLUSTER_DESIGN := lec_cluster
CLUSTER_THREADS := 8
CLUSTER_BUILD ?= build/cluster
TILE_VIEW_DIR ?= $(CLUSTER_BUILD)/tile
TILE_LEF ?= $(TILE_VIEW_DIR)/lec_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEW_DIR)/lec_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEW_DIR)/lec_tile_fast.lib
CLUSTER_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LEF)
CLUSTER_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
CLUSTER_SLOW_LIB_FILES := $(SLOW_LIB_FILES) $(TILE_SLOW_LIB)
CLUSTER_FAST_LIB_FILES := $(FAST_LIB_FILES) $(TILE_FAST_LIB)
CLUSTER_SDC := constraints/cluster_func.sdc
CLUSTER_SHIFT_SDC := constraints/cluster_shift.sdc

# Synthesis: every module of rtl/, the tile's text giving way to its timing view
CLUSTER_RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
CLUSTER_SYNTH_LIBS := $(SLOW_LIB_FILES) $(CLUSTER_MACRO_LIBS) $(TILE_SLOW_LIB)

# Floorplan
# Outline frozen at RTL freeze: tiles in two rows of four, 1.6 times as tall as wide
CLUSTER_DIE := 272.484 436.050
CLUSTER_GCELL := 0.57
CLUSTER_EDGE := 2.7
CLUSTER_CHANNEL := 5.4
CLUSTER_SRAM_GAP := 20
CLUSTER_PORT_DEPTH := 16
CLUSTER_GEARBOX_DEPTH := 32
CLUSTER_WEST_SPAN := 80
CLUSTER_CLOCK_BOX := 12
CLUSTER_ROW_MIN_WIDTH := 14
CLUSTER_ROW_MIN_HEIGHT := 10

# Scan
CLUSTER_SCAN_EXCLUDE := u_clock_reset/*clear* u_clock_reset/*_div/count_q*
CLUSTER_SCAN_TAIL := u_tile_7/scan_out

# Power grid: M5 and M6 as in the tile, M7 over the whole die
CLUSTER_PDN_PIN_LAYER := M7
CLUSTER_PDN_M7 := 0.544 0.416 10.8 2.0
CLUSTER_PDN_V6_CUT_PITCH := 0.078

# Feed points of the static drop estimate: where the chip's M8 straps would cross the M7 straps, at the
# typical corner's supply, with the planned power of a tile and of a memory
CLUSTER_FEED_PITCH := 21.6
CLUSTER_FEED_VOLTS := 0.70
CLUSTER_TILE_MW := 30
CLUSTER_SRAM_MW := 2.5

# Placement
CLUSTER_PLACE_DENSITY := 0.45
CLUSTER_PLACE_PADDING := 1

# Spare cells: the tile's mix on a wider grid over the band
CLUSTER_SPARE_PITCH := 30
CLUSTER_SPARE_DISTANCE_MAX := 25
CLUSTER_SPARE_REVISION := u_ring_master/u_revision/g_bit*u_tie
# Clock tree
CLUSTER_CTS_MAX_SKEW := 40
CLUSTER_CTS_BUFFERS := BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLUSTER_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CLUSTER_CLOCK_ROOT_PINS := u_clock_reset/*_div/count_q*/CLK u_clock_reset/*_div/u_gate/u_icg/CLK
CLUSTER_CLOCK_GATE_PINS := u_clock_reset/*_div/u_gate/u_icg/GCLK
CLUSTER_CLOCK_DELAY_CELL := BUFx4f_ASAP7_75t_L
CLUSTER_CLOCK_DELAY_STEP := 10
CLUSTER_CLOCK_DELAY_MAX := 24

# Routing
CLUSTER_MAX_ROUTING_LAYER := M7
CLUSTER_ROUTING_ADJUSTMENTS := M2-M7 0.1
CLUSTER_ROUTE_WITH_OVERFLOW := 0

# Own checks of the flat cluster
CLUSTER_INSERTION_PS := 710
CLUSTER_SKEW_PS := 100
CLUSTER_SLVT_PCT := 28
CLUSTER_ROOT_REGISTERS := u_clock_reset/*_div/count_q*
