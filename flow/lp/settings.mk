# Low-power build settings, over the release settings of both levels
# Every value here is an override, so the later defaults of the make files and the cluster settings keep it.

# Sources and builds
override RTL_DIR := build/lp/src/rtl
override RTL_FILES := $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TILE_MODULES)))
override TILE_BUILD := build/lp/tile
override TILE_DESIGN_DIR := flow/lp/tile
override TILE_DESIGN_FILES := $(addprefix flow/lp/tile/,floorplan.tcl scan.tcl setup.tcl) flow/lp/gates.tcl
override TILE_CLOCK_FILES := flow/lp/tile/clock.tcl flow/lp/gates.tcl flow/lp/power.tcl
override CLUSTER_BUILD := build/lp/cluster
override CLUSTER_DESIGN_DIR := flow/lp/cluster
export CLUSTER_PINS := flow/1ghz/cluster/pins.tsv
override HANDOFF := build/lp/handoff
override READBACK := build/lp/readback
override SIGNOFF_TILE := signoff/tile_lp.toml
override SIGNOFF_CLUSTER := signoff/cluster_lp.toml
override TILE_LIMITS := signoff/tile_lp.limits.toml
override PICTURE_DIR := doc/figures/lp
override FLAT_SCRIPTS := flow/lp/flat

# Threads, pinned so that a run beside another build repeats exactly; a command line may set others
PNR_THREADS := 7
SYNTH_THREADS := 7
override CLUSTER_THREADS := 7

# Synthesis with clock gates from the library on register enables. The dividers, the reset synchronizers, the
# registers at the reset and ring inputs and the ring nodes keep their own structure. A ring node runs on the 10 ns
# ring clock, where a gate saves next to nothing, and its clock net has to stay the one that most of the ring's
# flops sit on, because the ring's spare flops join that net.
override SYNTH_SCRIPT := tools/synth_lp.tcl
# Gates in regular threshold and of the plain kinds alone, which the layout sizes for their loads
override DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICGx*DC_* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
override SYNTH_DONT_USE := $(DONT_USE_CELLS)
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SYNTH_GATE_CELL := $(CLOCK_GATE_CELL)
SYNTH_GATE_MIN_BITS := 4
TILE_GATE_EXCEPT := u_clock_div u_ring_node core_reset_n_q ring_reset_n_q cycle_go_q ring_in_q net_edge_q
CLUSTER_GATE_EXCEPT := u_clock_reset u_ring_master
SYNTH_GATE_EXCEPT := $(TILE_GATE_EXCEPT)
# Gate sizes for the layout to choose from, and the slowest edge that a gate may give its registers at the slow corner
CLOCK_GATE_SIZES := $(foreach size,1 2 3 4 5,ICGx$(size)_ASAP7_75t_R)
CLOCK_GATE_SLEW := 60
# Gates with more registers get a tree of their own
CLOCK_GATE_TREE_MIN := 8
# Spare setup slack given to power behind the tree, with a margin kept for routing
POWER_RECOVER_PCT := 100
POWER_RECOVER_MARGIN := 40
CTS_VARS += CLOCK_GATE_SIZES CLOCK_GATE_SLEW CLOCK_GATE_TREE_MIN POWER_RECOVER_PCT POWER_RECOVER_MARGIN
export CLOCK_GATE_SIZES CLOCK_GATE_SLEW CLOCK_GATE_TREE_MIN POWER_RECOVER_PCT POWER_RECOVER_MARGIN
# The workload's activity at the ports of each level, from a simulation of the RTL bench, chooses the gates that pay:
# an enable that is nearly always on gets none. Power weighs ten times its share against area.
LP_ACTIVITY := build/lp/activity
SYNTH_ACTIVITY := $(LP_ACTIVITY)/tile.vcd
SYNTH_ACTIVITY_SCOPE := activity_tb/bench/dut/u_tile_0
SYNTH_POWER_WEIGHT := 10
SYNTH_INPUTS := $(SYNTH_ACTIVITY)
POWER_VCD := $(SYNTH_ACTIVITY)
POWER_SCOPE := $(SYNTH_ACTIVITY_SCOPE)
SYNTH_VARS += SYNTH_GATE_CELL SYNTH_GATE_MIN_BITS SYNTH_GATE_EXCEPT SYNTH_SCRIPT SYNTH_ACTIVITY_SCOPE SYNTH_POWER_WEIGHT
export CLOCK_GATE_CELL SYNTH_GATE_CELL SYNTH_GATE_MIN_BITS SYNTH_GATE_EXCEPT SYNTH_ACTIVITY SYNTH_ACTIVITY_SCOPE \
  SYNTH_POWER_WEIGHT

# Spares as in the 1 GHz grade: a second AO22 in every group, and groups 12 um apart
override SPARE_GATES := INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1
override SPARE_PITCH := 12
# The top's groups stand 24 um apart, not 30: at 30 um one clock buffer of the top's tree stood 27.63 um from the
# nearest group
override CLUSTER_SPARE_PITCH := 24
