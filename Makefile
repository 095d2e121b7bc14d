# Yampah-LEC build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := tile
FLOW_HOME ?= /opt/orfs/flow
FLOW_LIB := flow/lib
SIGNOFF_DIR := /opt/signoff
KLAYOUT ?= klayout

include tools/tools.mk
include flow/tile/settings.mk

# Speed grade, empty for release 1.2 at 850 MHz
GRADE ?=
ifneq ($(GRADE),)
include flow/$(GRADE)/settings.mk
endif

# CI builds its tile in a folder of its own, so that it never rebuilds a grade's tile with its own thread counts
ifneq ($(CI_TILE_BUILD),)
override TILE_BUILD := $(CI_TILE_BUILD)
endif

# Tile build folders
RTL_DIR ?= rtl
RTL_FILES ?= $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TILE_MODULES)))
TILE_BUILD ?= build/tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_RESULTS := $(TILE_BUILD)/results
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_LOGS := $(TILE_BUILD)/logs
FINAL_STAGE ?= 7_final
TILE_DESIGN_DIR ?= flow/tile

export RTL_FILES FLOW_LIB SIGNOFF_DIR
tile_env = DESIGN_DIR=$(TILE_DESIGN_DIR) RESULTS_DIR=$(TILE_RESULTS) REPORTS_DIR=$(TILE_REPORTS) LOGS_DIR=$(TILE_LOGS) \
  SYNTH_NETLIST=$(TILE_SYNTH)/$(DESIGN).v FINAL_STAGE=$(FINAL_STAGE)

# Run one layout stage of the tile: stage name, script, further settings, script folder
define tile_stage
	@mkdir -p $(TILE_LOGS) $(TILE_RESULTS) $(TILE_REPORTS)
	@echo "tile: $(1)"
	@$(tile_env) $(3) $(PNR_TOOL) -log $(TILE_LOGS)/$(1).log $(or $(4),$(FLOW_LIB))/$(2).tcl > /dev/null
endef

.PHONY: synth-tile floorplan-tile place-tile cts-tile groute-tile route-tile eco-tile tile tile-gds tile-views \
  tile-clocks tile-ir check-tile check-tile-fault ci-flow tile-run clean-tile FORCE

# Stamps: each stage's settings and a hash of each of its input files, rewritten only when they change. A
# stage depends on its stamp and on the results before it, never on the dates of its sources, so a fresh
# checkout over a kept build folder reruns only the stages whose inputs differ in content.
TILE_STAMPS := $(TILE_BUILD)/stamps
define stage_stamp
$(TILE_STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' $$(foreach var,$(2),'$$(var)=$$($$(var))'); sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "tile: inputs of $(1) changed"; fi
endef
STAGE_COMMON := $(FLOW_LIB)/setup.tcl flow/tile/setup.tcl $(FLOW_HOOKS) $(SDC_FILE) $(SIGNOFF_DIR)/sdc.tcl \
  $(TILE_DESIGN_FILES)
$(eval $(call stage_stamp,synth,$(DESIGN_VARS) $(SYNTH_VARS) TILE_MODULES SYNTH_EFFORT SYNTH_THREADS,\
  $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) $(SIGNOFF_DIR)/sdc.tcl $(SYNTH_INPUTS)))
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_VARS) $(SCAN_VARS),\
  $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/scan.tcl flow/tile/floorplan.tcl $(STAGE_COMMON)))
$(eval $(call stage_stamp,pdn,$(PDN_VARS),$(FLOW_LIB)/pdn.tcl))
$(eval $(call stage_stamp,place,$(PLACE_VARS) $(SCAN_VARS),$(FLOW_LIB)/place.tcl $(FLOW_LIB)/scan.tcl \
  $(FLOW_LIB)/spares.tcl))
$(eval $(call stage_stamp,detail_place,PORT_BUFFER SLEW_MARGIN CAP_MARGIN,$(FLOW_LIB)/detail_place.tcl))
$(eval $(call stage_stamp,cts,$(CTS_VARS),$(FLOW_LIB)/cts.tcl flow/tile/clock.tcl $(TILE_CLOCK_FILES)))
$(eval $(call stage_stamp,route,$(ROUTE_VARS),$(FLOW_LIB)/route.tcl))
$(eval $(call stage_stamp,detail_route,ROUTE_ITERATIONS ROUTE_WITH_OVERFLOW,$(FLOW_LIB)/detail_route.tcl))
$(eval $(call stage_stamp,finish,$(FINISH_VARS),$(FLOW_LIB)/finish.tcl))
$(eval $(call stage_stamp,eco,$(ECO_VARS),$(FLOW_LIB)/eco.tcl flow/tile/eco.tcl))
$(eval $(call stage_stamp,gds,KLAYOUT_TECH GDS_ALLOW_EMPTY,$(FLOW_LIB)/stream.py))
$(eval $(call stage_stamp,views,VIEW_CORNERS PDN_PIN_LAYER,$(FLOW_LIB)/views.tcl $(FLOW_LIB)/supply_pins.py))
$(eval $(call stage_stamp,clocks,CLOCK_MODES CLOCK_FREE_PORTS_shift CLOCK_SLEW_CORNER,\
  $(FLOW_LIB)/clocks.tcl $(foreach mode,$(CLOCK_MODES),$(subst %,$(mode),$(MODE_SDC)))))
$(eval $(call stage_stamp,ir,$(IR_VARS) IR_CORNER,$(FLOW_LIB)/ir.tcl))
FORCE:

# Synthesis
synth-tile: $(TILE_SYNTH)/$(DESIGN).v
$(TILE_SYNTH)/$(DESIGN).v: $(TILE_STAMPS)/synth
	@mkdir -p $(TILE_SYNTH)
	@echo "tile: synthesis"
	@SYNTH_DIR=$(TILE_SYNTH) SYNTH_SDC=$(SDC_FILE) $(call synth_tool,$(TILE_SYNTH)) > $(TILE_SYNTH)/synth.log 2>&1

# Layout stages
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_SYNTH)/$(DESIGN).v $(TILE_STAMPS)/floorplan
	$(call tile_stage,2_floorplan,floorplan)

$(TILE_RESULTS)/3_pdn.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/pdn
	$(call tile_stage,3_pdn,pdn)

place-tile: $(TILE_RESULTS)/4_1_gplace.odb
$(TILE_RESULTS)/4_1_gplace.odb: $(TILE_RESULTS)/3_pdn.odb $(TILE_STAMPS)/place
	$(call tile_stage,4_1_gplace,place)

$(TILE_RESULTS)/4_2_place.odb: $(TILE_RESULTS)/4_1_gplace.odb $(TILE_STAMPS)/detail_place
	$(call tile_stage,4_2_place,detail_place)

cts-tile: $(TILE_RESULTS)/5_cts.odb
$(TILE_RESULTS)/5_cts.odb: $(TILE_RESULTS)/4_2_place.odb $(TILE_STAMPS)/cts
	$(call tile_stage,5_cts,cts)

groute-tile: $(TILE_RESULTS)/6_1_groute.odb
$(TILE_RESULTS)/6_1_groute.odb: $(TILE_RESULTS)/5_cts.odb $(TILE_STAMPS)/route
	$(call tile_stage,6_1_groute,route)

route-tile: $(TILE_RESULTS)/6_2_route.odb
$(TILE_RESULTS)/6_2_route.odb: $(TILE_RESULTS)/6_1_groute.odb $(TILE_STAMPS)/detail_route
	$(call tile_stage,6_2_route,detail_route)

$(TILE_RESULTS)/7_final.odb: $(TILE_RESULTS)/6_2_route.odb $(TILE_STAMPS)/finish
	$(call tile_stage,7_final,finish)

# ECO round on the final layout; FINAL_STAGE=7_eco hands off its result
eco-tile: $(TILE_RESULTS)/7_eco.odb
$(TILE_RESULTS)/7_eco.odb: $(TILE_RESULTS)/7_final.odb $(TILE_STAMPS)/eco
	$(call tile_stage,7_eco,eco,,flow/tile)

# GDS: cells merged into the routed DEF
tile-gds: $(TILE_RESULTS)/$(DESIGN).gds
$(TILE_RESULTS)/$(DESIGN).gds: $(TILE_RESULTS)/$(FINAL_STAGE).odb $(TILE_STAMPS)/gds
	@echo "tile: gds"
	@$(KLAYOUT) -zz -r $(FLOW_LIB)/stream.py -rd design=$(DESIGN) -rd layout_def=$(TILE_RESULTS)/$(FINAL_STAGE).def \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(SC_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out=$@ > $(TILE_LOGS)/gds.log 2>&1

# Views: abstract and one timing model per corner, each in a session of its own
TILE_VIEWS := $(TILE_RESULTS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(TILE_RESULTS)/$(DESIGN)_$(corner).lib)
tile-views: $(TILE_VIEWS)
$(TILE_RESULTS)/$(DESIGN)_%.lib: $(TILE_RESULTS)/$(FINAL_STAGE).odb $(TILE_STAMPS)/views
	$(call tile_stage,8_views_$*,views,CORNERS=$* VIEW_CORNER=$* VIEW_ABSTRACT=0)
$(TILE_RESULTS)/$(DESIGN).lef: $(TILE_RESULTS)/$(FINAL_STAGE).odb $(TILE_STAMPS)/views
	$(call tile_stage,8_abstract,views,CORNERS=slow VIEW_CORNER=slow VIEW_ABSTRACT=1)

# Clock insertion and skew in each mode, a session each
TILE_CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(TILE_REPORTS)/8_clocks_$(mode).rpt) \
  $(TILE_REPORTS)/8_clocks_slew.rpt
tile-clocks: $(TILE_CLOCK_REPORTS)
$(TILE_REPORTS)/8_clocks_%.rpt: $(TILE_RESULTS)/$(FINAL_STAGE).odb $(TILE_STAMPS)/clocks
	$(call tile_stage,8_clocks_$*,clocks,CLOCK_MODE=$* CLOCK_MODE_SDC=$(subst %,$*,$(MODE_SDC)) \
	  CLOCK_FREE_PORTS="$(CLOCK_FREE_PORTS_$*)")
$(TILE_REPORTS)/8_clocks_slew.rpt: $(TILE_RESULTS)/$(FINAL_STAGE).odb $(TILE_STAMPS)/clocks
	$(call tile_stage,8_clocks_slew,clocks,CLOCK_MODE=slew CLOCK_MODE_SDC=$(SDC_FILE) CORNERS=$(CLOCK_SLEW_CORNER))

# Static supply drop at the typical corner
IR_STAGE ?= $(FINAL_STAGE)
tile-ir: $(TILE_REPORTS)/8_ir.rpt
$(TILE_REPORTS)/8_ir.rpt: $(TILE_RESULTS)/$(IR_STAGE).odb $(TILE_STAMPS)/ir
	$(call tile_stage,8_ir,ir,CORNERS=$(IR_CORNER) IR_STAGE=$(IR_STAGE))
	grep '^ir:' $(TILE_LOGS)/8_ir.log | tee $@

tile: $(TILE_RESULTS)/$(DESIGN).gds tile-views tile-clocks tile-ir

# Slack table per clock pair of the tile alone, from its final netlist and parasitics, a session for each mode and
# corner; a failed session is noted and the others go on
TILE_PAIRS := $(TILE_BUILD)/pairs
TILE_PAIRS_SCRIPT ?= scripts/flat_timing.tcl
define tile_pairs_run
	@FLAT_OUT=$(TILE_PAIRS) FLAT_TILE_NETLIST=$(TILE_RESULTS)/$(FINAL_STAGE).v \
	  FLAT_TILE_SPEF=$(TILE_RESULTS)/$(FINAL_STAGE).spef FLAT_SDC=$(subst %,$(1),$(MODE_SDC)) \
	  FLAT_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS)" \
	  FLAT_MODE=$(1) FLAT_CORNER=$(2) $(PNR_TOOL) $(TILE_PAIRS_SCRIPT) > $(TILE_PAIRS)/pairs_$(1)_$(2).log 2>&1 \
	  || echo "flat_timing.tcl $(1) $(2)" >> $(TILE_PAIRS)/failed
	@grep -h "^flat:\|^Error" $(TILE_PAIRS)/pairs_$(1)_$(2).log || true
endef

.PHONY: tile-slack-table
tile-slack-table:
	@mkdir -p $(TILE_PAIRS)
	@rm -f $(TILE_PAIRS)/failed $(TILE_PAIRS)/slack_*.tsv $(TILE_PAIRS)/slack_table.txt
	$(call tile_pairs_run,func,slow)
	$(call tile_pairs_run,func,fast)
	$(call tile_pairs_run,shift,slow)
	$(call tile_pairs_run,shift,fast)
	@tclsh scripts/slack_table.tcl $(TILE_PAIRS)

# The table on damaged session tables, each of which it must fail with the message in the case's expect file
SLACK_TABLE_CASES := $(dir $(wildcard tests/cases/slack_table/*/expect))
.PHONY: slack-table-fault
slack-table-fault:
	@[ -n "$(SLACK_TABLE_CASES)" ] || { echo "slack table: no damaged cases in tests/cases/slack_table"; exit 1; }
	@for case in $(SLACK_TABLE_CASES); do \
	  folder=$(TILE_PAIRS)/fault/$$(basename $$case); rm -rf $$folder; mkdir -p $$folder; cp $$case/*.tsv $$folder/; \
	  echo "slack table: damaged case $$case"; \
	  if tclsh scripts/slack_table.tcl $$folder > $$folder/table.log; then \
	    echo "slack table: the damaged case $$case passed"; exit 1; fi; \
	  grep -f $$case/expect $$folder/table.log || { echo "slack table: $$case failed without its message"; exit 1; }; \
	  grep "^slack table: FAIL" $$folder/table.log; \
	done

# Own checks of the placed tile against its floorplan and scan targets
CHECK_STAGE ?= 4_1_gplace
TILE_CHECK ?= flow/tile/check.tcl
TILE_CHECK_FAULT ?= flow/tile/check_fault.tcl
check-tile: $(TILE_RESULTS)/$(CHECK_STAGE).odb
	@echo "tile: check of $(CHECK_STAGE)"
	$(tile_env) CHECK_STAGE=$(CHECK_STAGE) $(PNR_TOOL) -log $(TILE_LOGS)/check_$(CHECK_STAGE).log $(TILE_CHECK) \
	  | grep '^check:'

# The same check on a damaged copy, which it must fail
check-tile-fault: $(TILE_RESULTS)/$(CHECK_STAGE).odb
	@echo "tile: check of a damaged $(CHECK_STAGE)"
	$(tile_env) CHECK_STAGE=$(CHECK_STAGE) FAULT_DIR=$(TILE_BUILD)/fault $(PNR_TOOL) \
	  -log $(TILE_LOGS)/check_fault_damage.log $(TILE_CHECK_FAULT) > /dev/null
	grep -v 'set_output_delay.*core_outputs' $(SDC_FILE) > $(TILE_BUILD)/fault/tile.sdc
	echo 'set_load 5 [get_ports no_such_port]' >> $(TILE_BUILD)/fault/tile.sdc
	if $(tile_env) RESULTS_DIR=$(TILE_BUILD)/fault SDC_FILE=$(TILE_BUILD)/fault/tile.sdc CHECK_STAGE=$(CHECK_STAGE) \
	    $(PNR_TOOL) -log $(TILE_LOGS)/check_fault.log $(TILE_CHECK) > /dev/null; then \
	  echo "tile: the check passed a damaged tile"; exit 1; fi
	grep '^check: FAIL' $(TILE_LOGS)/check_fault.log

# CI: the tile through global placement, held to its constraints and floorplan, the spares of its legal
# placement held to their plan, and each check seen to fail. The spare checks' make call takes both thread counts,
# because the synthesis stamp holds one and would otherwise rebuild the tile.
ci-flow: place-tile check-tile check-tile-fault
	@$(MAKE) --no-print-directory spare-check-tile spare-check-fault SPARE_TILE_STAGE=4_2_place PNR_THREADS=$(PNR_THREADS) \
	  SYNTH_THREADS=$(SYNTH_THREADS)

# Any script in a stage's surroundings, for reports and trials
tile-run:
	@mkdir -p $(TILE_LOGS)
	$(tile_env) $(PNR_TOOL) -log $(TILE_LOGS)/run_$(notdir $(basename $(SCRIPT))).log $(SCRIPT)

clean-tile:
	rm -rf $(TILE_BUILD)

# ---- Cluster flow: targets of the cluster level live in their own include ----
-include flow/cluster/cluster.mk
include ci.mk

include tests/scan_shift/scan_shift.mk
include tests/divider_phase/divider_phase.mk
include tests/reset_x/reset_x.mk
include tests/reset_x_gates/reset_x_gates.mk
include tests/lp_rtl/lp_rtl.mk
include tests/waited/waited.mk
include tests/survivors/survivors.mk
include scripts/regmap.mk
include scripts/spares.mk
include scripts/gate_balance.mk
include scripts/bench_time.mk
include scripts/power_once.mk
include scripts/west_input.mk
include eco/eco.mk
include eco/rev13/rev13.mk
include flow/metal.mk
include release.mk
include flow/1ghz/grade.mk
include flow/lp/lp.mk
include flow/p6/p6.mk
include flow/sustained/sustained.mk
include flow/dm/dm.mk
include flow/rev13/rev13.mk
