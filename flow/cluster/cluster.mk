# Cluster flow

include flow/cluster/settings.mk

# Name of the hardened tile, as its views and the top's netlist give it
TILE_NAME ?= lec_tile

CLUSTER_SYNTH := $(CLUSTER_BUILD)/synth
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results
CLUSTER_REPORTS := $(CLUSTER_BUILD)/reports
CLUSTER_LOGS := $(CLUSTER_BUILD)/logs
CLUSTER_NETLIST := $(CLUSTER_SYNTH)/$(CLUSTER_DESIGN).v
CLUSTER_VIEWS := $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
CLUSTER_DESIGN_DIR ?= flow/cluster
# Folder of the flat timing scripts, where a build may bring its own loader of the flat cluster
FLAT_SCRIPTS ?= scripts

# Settings that the stage scripts read, in place of the tile's
cluster_env = DESIGN=$(CLUSTER_DESIGN) DESIGN_DIR=$(CLUSTER_DESIGN_DIR) \
  RESULTS_DIR=$(CLUSTER_RESULTS) REPORTS_DIR=$(CLUSTER_REPORTS) LOGS_DIR=$(CLUSTER_LOGS) \
  SYNTH_NETLIST=$(CLUSTER_NETLIST) \
  SDC_FILE=$(CLUSTER_SDC) SDC_SHIFT_FILE=$(CLUSTER_SHIFT_SDC) \
  SIGNOFF_DIR=/opt/signoff \
  MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" MACRO_LIBS="$(CLUSTER_MACRO_LIBS)" \
  SLOW_LIB_FILES="$(CLUSTER_SLOW_LIB_FILES)" FAST_LIB_FILES="$(CLUSTER_FAST_LIB_FILES)" \
  CLUSTER_DIE="$(CLUSTER_DIE)" CLUSTER_GCELL=$(CLUSTER_GCELL) CLUSTER_EDGE=$(CLUSTER_EDGE) CLUSTER_CHANNEL=$(CLUSTER_CHANNEL) \
  CLUSTER_SRAM_GAP=$(CLUSTER_SRAM_GAP) CLUSTER_PORT_DEPTH=$(CLUSTER_PORT_DEPTH) \
  CLUSTER_GEARBOX_DEPTH=$(CLUSTER_GEARBOX_DEPTH) \
  CLUSTER_WEST_SPAN=$(CLUSTER_WEST_SPAN) CLUSTER_CLOCK_BOX=$(CLUSTER_CLOCK_BOX) \
  CLUSTER_ROW_MIN_WIDTH=$(CLUSTER_ROW_MIN_WIDTH) CLUSTER_ROW_MIN_HEIGHT=$(CLUSTER_ROW_MIN_HEIGHT) \
  SCAN_EXCLUDE="$(CLUSTER_SCAN_EXCLUDE)" SCAN_TAIL=$(CLUSTER_SCAN_TAIL) \
  PDN_PIN_LAYER=$(CLUSTER_PDN_PIN_LAYER) PDN_M7="$(CLUSTER_PDN_M7)" PDN_V6_CUT_PITCH=$(CLUSTER_PDN_V6_CUT_PITCH) \
  PLACE_DENSITY=$(CLUSTER_PLACE_DENSITY) CTS_MAX_SKEW=$(CLUSTER_CTS_MAX_SKEW) \
  CLOCK_ROOT_PINS="$(CLUSTER_CLOCK_ROOT_PINS)" CLOCK_GATE_PINS="$(CLUSTER_CLOCK_GATE_PINS)" \
  CLOCK_DELAY_CELL=$(CLUSTER_CLOCK_DELAY_CELL) CLOCK_DELAY_STEP=$(CLUSTER_CLOCK_DELAY_STEP) \
  CLOCK_DELAY_MAX=$(CLUSTER_CLOCK_DELAY_MAX) \
  CTS_BUFFERS="$(CLUSTER_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CLUSTER_CTS_ROOT_BUFFER) \
  CLOCK_ROOT_BUFFER=$(CLUSTER_CTS_ROOT_BUFFER) MAX_ROUTING_LAYER=$(CLUSTER_MAX_ROUTING_LAYER) \
  ROUTING_ADJUSTMENTS="$(CLUSTER_ROUTING_ADJUSTMENTS)" ROUTE_WITH_OVERFLOW=$(CLUSTER_ROUTE_WITH_OVERFLOW) \
  PLACE_PADDING=$(CLUSTER_PLACE_PADDING) SPARE_PITCH=$(CLUSTER_SPARE_PITCH) \
  SPARE_DISTANCE_MAX=$(CLUSTER_SPARE_DISTANCE_MAX) SPARE_REVISION="$(CLUSTER_SPARE_REVISION)"

# Run one layout stage of the cluster: stage name, script
define cluster_stage
	@mkdir -p $(CLUSTER_LOGS) $(CLUSTER_RESULTS) $(CLUSTER_REPORTS)
	@echo "cluster: $(1)"
	@$(cluster_env) $(PNR_TOOL) $(2) > $(CLUSTER_LOGS)/$(1).log 2>&1 || { tail -20 $(CLUSTER_LOGS)/$(1).log; exit 1; }
	@grep -h "^$(1)\|^cluster:\|^clock:\|^scan:\|^floorplan:" $(CLUSTER_LOGS)/$(1).log || true
endef

CLUSTER_STAGES := $(CLUSTER_NETLIST) $(addprefix $(CLUSTER_RESULTS)/,2_floorplan.odb 3_pdn.odb 4_1_gplace.odb \
  4_2_place.odb 5_cts.odb 6_1_groute.odb 6_2_route.odb 7_final.odb 8_eco.odb)
CLUSTER_FINAL := 8_eco
$(CLUSTER_STAGES): PNR_THREADS := $(CLUSTER_THREADS)
$(CLUSTER_STAGES): SYNTH_THREADS := $(CLUSTER_THREADS)

.PHONY: cluster-tile-views synth-cluster floorplan-cluster place-cluster cts-cluster route-cluster eco-cluster \
  cluster-gds cluster clean-cluster

# The tile's hand-off views, copied once so that the tile can go on while the cluster is built from a fixed copy;
# the netlist, parasitics and database of its final stage serve the flat checks
CLUSTER_TILE_VIEWS := $(TILE_NAME).lef $(TILE_NAME)_slow.lib $(TILE_NAME)_fast.lib $(TILE_NAME)_typical.lib $(TILE_NAME).gds
CLUSTER_TILE_STAGE := v spef odb
cluster-tile-views:
	@mkdir -p $(TILE_VIEW_DIR)
	@for file in $(CLUSTER_TILE_VIEWS) $(addprefix $(FINAL_STAGE).,$(CLUSTER_TILE_STAGE)); do \
	  [ -e $(TILE_RESULTS)/$$file ] || { echo "cluster: the tile has no $$file yet"; exit 1; }; done
	@# Copy only what changed, so the cluster stages rerun exactly when a view's content changes
	@for file in $(CLUSTER_TILE_VIEWS); do \
	  cmp -s $(TILE_RESULTS)/$$file $(TILE_VIEW_DIR)/$$file || cp $(TILE_RESULTS)/$$file $(TILE_VIEW_DIR)/; done
	@for kind in $(CLUSTER_TILE_STAGE); do \
	  cmp -s $(TILE_RESULTS)/$(FINAL_STAGE).$$kind $(TILE_VIEW_DIR)/$(TILE_NAME).$$kind \
	    || cp $(TILE_RESULTS)/$(FINAL_STAGE).$$kind $(TILE_VIEW_DIR)/$(TILE_NAME).$$kind; done
	@cd $(TILE_VIEW_DIR) && ls -l --time-style=+%FT%T $(CLUSTER_TILE_VIEWS) $(addprefix $(TILE_NAME).,$(CLUSTER_TILE_STAGE)) \
	  | awk '{print $$6, $$7}' > views.txt && echo "stage $(FINAL_STAGE)" >> views.txt
	@echo "cluster: tile views taken from $(TILE_RESULTS)"; cat $(TILE_VIEW_DIR)/views.txt

# A missing view is taken from the tile's results; a present one stays until cluster-tile-views runs again
$(CLUSTER_VIEWS) $(TILE_VIEW_DIR)/$(TILE_NAME).gds:
	@$(MAKE) --no-print-directory cluster-tile-views

# Synthesis, with the tile taken from its timing view
synth-cluster: $(CLUSTER_NETLIST)
$(CLUSTER_NETLIST): $(CLUSTER_RTL_FILES) $(SYNTH_SCRIPT) $(CLUSTER_SDC) $(TILE_SLOW_LIB)
	@mkdir -p $(CLUSTER_SYNTH)
	@echo "cluster: synthesis"
	@DESIGN=$(CLUSTER_DESIGN) RTL_FILES="$(CLUSTER_RTL_FILES)" SYNTH_DIR=$(CLUSTER_SYNTH) SIGNOFF_DIR=/opt/signoff \
	  SYNTH_SDC=$(CLUSTER_SDC) \
	  SYNTH_LIB_FILES="$(CLUSTER_SYNTH_LIBS)" SYNTH_LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(CLUSTER_MACRO_LEFS)" \
	  $(call synth_tool,$(CLUSTER_SYNTH)) > $(CLUSTER_SYNTH)/synth.log 2>&1 || { tail -20 $(CLUSTER_SYNTH)/synth.log; exit 1; }
	@grep -h "cells.*registers" $(CLUSTER_SYNTH)/synth.log || true

# Layout stages
floorplan-cluster: $(CLUSTER_RESULTS)/2_floorplan.odb
$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_NETLIST) $(CLUSTER_VIEWS) $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/scan.tcl \
    flow/cluster/floorplan.tcl
	$(call cluster_stage,2_floorplan,$(FLOW_LIB)/floorplan.tcl)

$(CLUSTER_RESULTS)/3_pdn.odb: $(CLUSTER_RESULTS)/2_floorplan.odb $(FLOW_LIB)/pdn.tcl flow/cluster/pdn.tcl \
    flow/cluster/regions.tcl
	$(call cluster_stage,3_pdn,$(FLOW_LIB)/pdn.tcl)

place-cluster: $(CLUSTER_RESULTS)/4_2_place.odb
$(CLUSTER_RESULTS)/4_1_gplace.odb: $(CLUSTER_RESULTS)/3_pdn.odb $(FLOW_LIB)/place.tcl flow/cluster/scan.tcl \
    $(FLOW_LIB)/spares.tcl
	$(call cluster_stage,4_1_gplace,$(FLOW_LIB)/place.tcl)

$(CLUSTER_RESULTS)/4_2_place.odb: $(CLUSTER_RESULTS)/4_1_gplace.odb $(FLOW_LIB)/detail_place.tcl
	$(call cluster_stage,4_2_place,$(FLOW_LIB)/detail_place.tcl)

cts-cluster: $(CLUSTER_RESULTS)/5_cts.odb
$(CLUSTER_RESULTS)/5_cts.odb: $(CLUSTER_RESULTS)/4_2_place.odb $(FLOW_LIB)/cts.tcl flow/cluster/clock.tcl
	$(call cluster_stage,5_cts,$(FLOW_LIB)/cts.tcl)

$(CLUSTER_RESULTS)/6_1_groute.odb: $(CLUSTER_RESULTS)/5_cts.odb $(FLOW_LIB)/route.tcl
	$(call cluster_stage,6_1_groute,$(FLOW_LIB)/route.tcl)

route-cluster: $(CLUSTER_RESULTS)/6_2_route.odb
$(CLUSTER_RESULTS)/6_2_route.odb: $(CLUSTER_RESULTS)/6_1_groute.odb $(FLOW_LIB)/detail_route.tcl
	$(call cluster_stage,6_2_route,$(FLOW_LIB)/detail_route.tcl)

$(CLUSTER_RESULTS)/7_final.odb: $(CLUSTER_RESULTS)/6_2_route.odb $(FLOW_LIB)/finish.tcl
	$(call cluster_stage,7_final,$(FLOW_LIB)/finish.tcl)

# Hold repair in scan shift on the routed design
eco-cluster: $(CLUSTER_RESULTS)/8_eco.odb
CLUSTER_ECO_FROM ?= 7_final
CLUSTER_ECO_SCRIPT ?= flow/cluster/eco.tcl
$(CLUSTER_RESULTS)/8_eco.odb: $(CLUSTER_RESULTS)/$(CLUSTER_ECO_FROM).odb $(FLOW_LIB)/eco.tcl $(CLUSTER_ECO_SCRIPT) \
    $(CLUSTER_SHIFT_SDC) flow/cluster/setup.tcl
	$(call cluster_stage,8_eco,$(CLUSTER_ECO_SCRIPT))

# GDS: cells and the tile's own GDS merged into the routed DEF, with paths made absolute because the reader
# takes LEF files relative to the DEF; the memories keep their abstracts
CLUSTER_GDS_ALLOW_EMPTY ?= fakeram_.*
cluster-gds: $(CLUSTER_RESULTS)/$(CLUSTER_DESIGN).gds
$(CLUSTER_RESULTS)/$(CLUSTER_DESIGN).gds: $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).odb $(FLOW_LIB)/stream.py \
    $(TILE_VIEW_DIR)/$(TILE_NAME).gds
	@echo "cluster: gds"
	@$(KLAYOUT) -zz -r $(FLOW_LIB)/stream.py -rd design=$(CLUSTER_DESIGN) -rd layout_def=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).def \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(CLUSTER_MACRO_LEFS))" \
	  -rd gds="$(abspath $(SC_GDS) $(TILE_VIEW_DIR)/$(TILE_NAME).gds)" -rd allow_empty="$(CLUSTER_GDS_ALLOW_EMPTY)" -rd out=$@ \
	  > $(CLUSTER_LOGS)/gds.log 2>&1 || { tail -20 $(CLUSTER_LOGS)/gds.log; exit 1; }
	@grep -h "^gds:" $(CLUSTER_LOGS)/gds.log

cluster: $(CLUSTER_RESULTS)/$(CLUSTER_DESIGN).gds

# Views: abstract and one timing model per corner from the final stage, each in a session of its own. The
# session reads the final database and parasitics through links, so that its files land beside them in the
# views folder and the results stay as they are. The layout and the tile's views are named by absolute paths,
# which no rule builds, so the views follow their dates and never lay the cluster out again.
CLUSTER_VIEW_DIR := $(CLUSTER_BUILD)/views
CLUSTER_VIEW_CORNERS := slow typical fast
CLUSTER_VIEW_FILES := $(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN).lef \
  $(foreach corner,$(CLUSTER_VIEW_CORNERS),$(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN)_$(corner).lib)
CLUSTER_VIEW_INPUTS := $(abspath $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).odb $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef \
  $(CLUSTER_VIEWS) $(TILE_VIEW_DIR)/$(TILE_NAME)_typical.lib) $(FLOW_LIB)/views.tcl $(FLOW_LIB)/supply_pins.py $(CLUSTER_SDC) \
  flow/cluster/setup.tcl

# Run one views session: log name, corner, abstract or not, folder
define cluster_view
	@mkdir -p $(4) $(CLUSTER_LOGS)
	@for kind in odb spef; do \
	  ln -sfn $(abspath $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).$$kind) $(4)/$(CLUSTER_FINAL).$$kind; done
	@echo "cluster: $(1)"
	@start=$$(date +%s); $(cluster_env) RESULTS_DIR=$(4) FINAL_STAGE=$(CLUSTER_FINAL) CORNERS=$(2) \
	  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES) $(TILE_VIEW_DIR)/$(TILE_NAME)_typical.lib" VIEW_CORNER=$(2) VIEW_ABSTRACT=$(3) \
	  $(PNR_TOOL) $(FLOW_LIB)/views.tcl > $(CLUSTER_LOGS)/$(1).log 2>&1 || { tail -20 $(CLUSTER_LOGS)/$(1).log; exit 1; }; \
	  echo "cluster: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: cluster-views
cluster-views: $(CLUSTER_VIEW_FILES)
$(CLUSTER_VIEW_FILES): PNR_THREADS := $(CLUSTER_THREADS)
$(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN)_%.lib: $(CLUSTER_VIEW_INPUTS)
	$(call cluster_view,9_views_$*,$*,0,$(CLUSTER_VIEW_DIR))

# The abstract's session writes a slow model too, so it runs in a folder of its own to keep clear of the slow
# model's session under make -j
$(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN).lef: $(CLUSTER_VIEW_INPUTS)
	$(call cluster_view,9_abstract,slow,1,$(CLUSTER_VIEW_DIR)/abstract)
	@cp $(CLUSTER_VIEW_DIR)/abstract/$(CLUSTER_DESIGN).lef $@

clean-cluster:
	rm -rf $(CLUSTER_BUILD)

# Flat timing across the hierarchy: the final netlists and parasitics of the top and of every tile copy. The checks
# below take the layout as it stands and never rebuild it.
TILE_NETLIST ?= $(TILE_VIEW_DIR)/$(TILE_NAME).v
TILE_SPEF ?= $(TILE_VIEW_DIR)/$(TILE_NAME).spef
CLUSTER_FLAT := $(CLUSTER_BUILD)/flat
flat_env = FLAT_OUT=$(CLUSTER_FLAT) FLAT_CLUSTER_NETLIST=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v \
  FLAT_CLUSTER_SPEF=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef \
  FLAT_TILE_NETLIST=$(TILE_NETLIST) FLAT_TILE_SPEF=$(TILE_SPEF)
flat_libs = FLAT_LIBS="$(if $(filter slow,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(CLUSTER_MACRO_LIBS) $(MACRO_LIBS)"
flat_sdc = FLAT_SDC=$(if $(filter func,$(1)),$(CLUSTER_SDC),$(CLUSTER_SHIFT_SDC))

# One session for each mode and corner: mode, corner, script, further settings; a failed session is noted and the
# others go on
define flat_run
	@mkdir -p $(CLUSTER_FLAT)
	@$(flat_env) $(4) $(call flat_libs,$(2)) $(call flat_sdc,$(1)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  $(PNR_TOOL) $(3) > $(CLUSTER_FLAT)/$(notdir $(basename $(3)))_$(1)_$(2).log 2>&1 \
	  || echo "$(notdir $(3)) $(1) $(2)" >> $(CLUSTER_FLAT)/failed
	@grep -h "^flat:\|^clocks:\|^Error" $(CLUSTER_FLAT)/$(notdir $(basename $(3)))_$(1)_$(2).log || true
endef

.PHONY: cluster-flat-timing cluster-clock-checks
cluster-flat-timing: PNR_THREADS := $(CLUSTER_THREADS)
cluster-flat-timing:
	@rm -f $(CLUSTER_FLAT)/failed $(CLUSTER_FLAT)/slack_*.tsv $(CLUSTER_FLAT)/slack_table.txt
	$(call flat_run,func,slow,$(FLAT_SCRIPTS)/flat_timing.tcl)
	$(call flat_run,func,fast,$(FLAT_SCRIPTS)/flat_timing.tcl)
	$(call flat_run,shift,slow,$(FLAT_SCRIPTS)/flat_timing.tcl)
	$(call flat_run,shift,fast,$(FLAT_SCRIPTS)/flat_timing.tcl)
	@tclsh scripts/slack_table.tcl $(CLUSTER_FLAT)

# The cluster over the tile's timing views, in the corner that each view was written for: the top's final netlist
# and parasitics with every tile copy taken as a block
CLUSTER_MODEL := $(CLUSTER_BUILD)/model
model_env = FLAT_OUT=$(CLUSTER_MODEL) FLAT_CLUSTER_NETLIST=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v \
  FLAT_CLUSTER_SPEF=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef
model_libs = FLAT_LIBS="$(if $(filter slow,$(1)),$(SLOW_LIB_FILES) $(TILE_SLOW_LIB),$(FAST_LIB_FILES) $(TILE_FAST_LIB)) \
  $(CLUSTER_MACRO_LIBS)"

# One session for each mode and corner, as for the flat timing: mode, corner
define model_run
	@mkdir -p $(CLUSTER_MODEL)
	@$(model_env) $(call model_libs,$(2)) $(call flat_sdc,$(1)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  $(PNR_TOOL) $(FLAT_SCRIPTS)/flat_timing.tcl > $(CLUSTER_MODEL)/model_timing_$(1)_$(2).log 2>&1 \
	  || echo "flat_timing.tcl $(1) $(2)" >> $(CLUSTER_MODEL)/failed
	@grep -h "^flat:\|^Error" $(CLUSTER_MODEL)/model_timing_$(1)_$(2).log || true
endef

.PHONY: cluster-model-timing
cluster-model-timing: PNR_THREADS := $(CLUSTER_THREADS)
cluster-model-timing:
	@rm -f $(CLUSTER_MODEL)/failed $(CLUSTER_MODEL)/slack_*.tsv $(CLUSTER_MODEL)/slack_table.txt
	$(call model_run,func,slow)
	$(call model_run,func,fast)
	$(call model_run,shift,slow)
	$(call model_run,shift,fast)
	@tclsh scripts/slack_table.tcl $(CLUSTER_MODEL)

# Clock insertion, skew, SLVT share and utilization of the flat cluster
TILE_DB ?= $(TILE_VIEW_DIR)/$(TILE_NAME).odb
CLUSTER_AREA_SCRIPT ?= scripts/cluster_area.tcl
CLUSTER_AREA_TABLE ?= scripts/area_table.tcl
check_env = CHECK_INSERTION_PS=$(CLUSTER_INSERTION_PS) CHECK_SKEW_PS=$(CLUSTER_SKEW_PS) \
  CHECK_SLVT_PCT=$(CLUSTER_SLVT_PCT) CHECK_ROOT_REGISTERS="$(CLUSTER_ROOT_REGISTERS)"
area_run = @$(flat_env) AREA_LEFS="$(TECH_LEF) $(SC_LEFS) $(CLUSTER_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
  AREA_DB=$(1) $(PNR_TOOL) $(CLUSTER_AREA_SCRIPT) > $(CLUSTER_FLAT)/area_$(notdir $(basename $(1))).log 2>&1 \
  || echo "cluster_area.tcl $(1)" >> $(CLUSTER_FLAT)/failed; grep -h "^area:" $(CLUSTER_FLAT)/area_$(notdir $(basename $(1))).log || true

cluster-clock-checks: PNR_THREADS := $(CLUSTER_THREADS)
cluster-clock-checks:
	@mkdir -p $(CLUSTER_FLAT)
	@rm -f $(CLUSTER_FLAT)/failed $(CLUSTER_FLAT)/area_*.tsv $(CLUSTER_FLAT)/crossing_pairs.tsv
	$(call flat_run,func,slow,$(FLAT_SCRIPTS)/clock_checks.tcl,$(check_env))
	$(call flat_run,shift,slow,$(FLAT_SCRIPTS)/clock_checks.tcl,$(check_env))
	$(call area_run,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).odb)
	$(call area_run,$(TILE_DB))
	@tclsh $(CLUSTER_AREA_TABLE) $(CLUSTER_FLAT) 8
	@if [ -e $(CLUSTER_FLAT)/failed ]; then cat $(CLUSTER_FLAT)/failed; echo "cluster clock checks: FAIL"; exit 1; fi
	@echo "cluster clock checks: PASS"

# Static IR drop estimate at the typical corner, and the feed points that model the chip's grid
CLUSTER_IR_SCRIPT ?= flow/cluster/ir.tcl
.PHONY: cluster-ir
cluster-ir: PNR_THREADS := $(CLUSTER_THREADS)
cluster-ir:
	@echo "cluster: ir"
	@$(cluster_env) FINAL_STAGE=$(CLUSTER_FINAL) CORNERS=typical \
	  TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES) $(TILE_VIEW_DIR)/$(TILE_NAME)_typical.lib" \
	  FEED_PITCH=$(CLUSTER_FEED_PITCH) FEED_VOLTS=$(CLUSTER_FEED_VOLTS) TILE_MW=$(CLUSTER_TILE_MW) \
	  SRAM_MW=$(CLUSTER_SRAM_MW) $(PNR_TOOL) $(CLUSTER_IR_SCRIPT) > $(CLUSTER_LOGS)/ir.log 2>&1 \
	  || { tail -20 $(CLUSTER_LOGS)/ir.log; exit 1; }
	@grep -h "^ir:" $(CLUSTER_LOGS)/ir.log

# A script of your own in the stages' settings, to look into a stage: make cluster-script SCRIPT=look.tcl
.PHONY: cluster-script
cluster-script: PNR_THREADS := $(CLUSTER_THREADS)
cluster-script:
	@$(cluster_env) $(PNR_TOOL) $(SCRIPT)

# Any script in a cluster stage's surroundings, for reports and trials
.PHONY: cluster-run
cluster-run:
	@mkdir -p $(CLUSTER_LOGS)
	$(cluster_env) $(PNR_TOOL) -log $(CLUSTER_LOGS)/run_$(notdir $(basename $(SCRIPT))).log $(SCRIPT)
