# 1 GHz grade: its own stages and the grade's release

# Input hold cells in SLVT on the final layouts: the tile's scan input, and the cluster's west inputs ahead of its
# ECO
TRIM_GUARD := 8
TRIM_HOLD_CELL := BUFx4f_ASAP7_75t_SL
TRIM_HOLD_MAX := 8
TILE_TRIM_PORTS := scan_in[0]
CLUSTER_TRIM_PORTS := west_*
export TRIM_GUARD TRIM_HOLD_CELL TRIM_HOLD_MAX
$(eval $(call stage_stamp,trim,TRIM_GUARD TRIM_HOLD_CELL TRIM_HOLD_MAX TILE_TRIM_PORTS,flow/1ghz/trim.tcl $(FLOW_LIB)/eco.tcl))
$(TILE_RESULTS)/7_trim.odb: $(TILE_RESULTS)/7_final.odb $(TILE_STAMPS)/trim
	$(call tile_stage,7_trim,trim,TRIM_FROM=7_final TRIM_PORTS="$(TILE_TRIM_PORTS)",flow/1ghz)

$(CLUSTER_RESULTS)/7_trim.odb: PNR_THREADS := $(CLUSTER_THREADS)
$(CLUSTER_RESULTS)/7_trim.odb: export TRIM_FROM := 7_final
$(CLUSTER_RESULTS)/7_trim.odb: export TRIM_PORTS := $(CLUSTER_TRIM_PORTS)
$(CLUSTER_RESULTS)/7_trim.odb: $(CLUSTER_RESULTS)/7_final.odb $(FLOW_LIB)/eco.tcl flow/1ghz/trim.tcl
	$(call cluster_stage,7_trim,flow/1ghz/trim.tcl)

# Slack by path class at 1 GHz, the tile alone and the flat cluster, worst setup at SS and worst hold at FF. The
# classes are matched in order against launch clock:startpoint and capture clock:endpoint.
GRADE_PATHS := $(dir $(TILE_BUILD))paths
GRADE_TILE_CLASSES := change * *spare_* window *u_window/* * evaluation *g_processor* * \
  operand *u_sequencer/* * sram *u_instr_mem/* * ports *:net_* * ports * *:net_* ports *:mem_* * ports * *:mem_* \
  ports *:cycle_* * ports * *:cycle_*
GRADE_CLUSTER_CLASSES := change * *spare_09_sdfhx1_0/* west *:west_* * west * *:west_* \
  west *u_west_gearbox/* * west * *u_west_gearbox/* scan_ports *:scan_* * scan_ports * *:scan_* \
  net_crossing clk_core:* clk_net:* net_crossing clk_net:* clk_core:* xbar_band *u_xbar/* * \
  xbar_band * *u_xbar/* tile_window *u_window/* * tile_other *:u_tile_* *
GRADE_SDC_DIR := constraints/1ghz
GRADE_PATH_LIMIT := 100

# One class report: level, corner
define grade_paths
	@mkdir -p $(GRADE_PATHS)/$(1)
	@FLAT_OUT=$(GRADE_PATHS)/$(1) FLAT_MODE=func FLAT_CORNER=$(2) FLAT_SDC=$(GRADE_SDC_DIR)/$(1)_func.sdc \
	  FLAT_TILE_NETLIST=$(TILE_RESULTS)/$(FINAL_STAGE).v FLAT_TILE_SPEF=$(TILE_RESULTS)/$(FINAL_STAGE).spef \
	  $(if $(filter cluster,$(1)),FLAT_CLUSTER_NETLIST=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v \
	  FLAT_CLUSTER_SPEF=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).spef) \
	  FLAT_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS) $(CLUSTER_MACRO_LIBS)" \
	  PATH_CLASSES="$(if $(filter tile,$(1)),$(GRADE_TILE_CLASSES),$(GRADE_CLUSTER_CLASSES))" PATH_LIMIT=$(GRADE_PATH_LIMIT) \
	  $(PNR_TOOL) scripts/path_classes.tcl > $(GRADE_PATHS)/$(1)/$(2).log 2>&1 || { tail -5 $(GRADE_PATHS)/$(1)/$(2).log; exit 1; }
	@grep -h "^paths:" $(GRADE_PATHS)/$(1)/$(2).log | sed 's/^/$(1) /'
endef

.PHONY: grade-paths grade-paths-rev12
grade-paths:
	$(call grade_paths,tile,slow)
	$(call grade_paths,tile,fast)
	$(call grade_paths,cluster,slow)
	$(call grade_paths,cluster,fast)

# The same on the release 1.2 layouts
grade-paths-rev12:
	@$(MAKE) --no-print-directory $(REV12) grade-paths

# Time taken outside each tile on its core ports in the flat cluster, from which the tile's port budgets come
.PHONY: tile-budget
tile-budget:
	@mkdir -p $(GRADE_PATHS)/budget
	@$(flat_env) FLAT_OUT=$(GRADE_PATHS)/budget FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(CLUSTER_SDC) \
	  FLAT_LIBS="$(SLOW_LIB_FILES) $(CLUSTER_MACRO_LIBS) $(MACRO_LIBS)" BUDGET_PERIOD=1000 BUDGET_UNCERTAINTY=30 \
	  BUDGET_PORTS='[nmc]*' BUDGET_SKIP='clk_*' $(PNR_TOOL) scripts/tile_budget.tcl > $(GRADE_PATHS)/budget/budget.log 2>&1 \
	  || { tail -5 $(GRADE_PATHS)/budget/budget.log; exit 1; }
	@grep -h "^budget: worst" $(GRADE_PATHS)/budget/budget.log

# The read-back times each model at the 850 MHz period written into its script, so the grade reads a copy at its
# own period
$(dir $(TILE_BUILD))readback_timing.tcl: scripts/readback_timing.tcl
	@mkdir -p $(@D)
	@sed 's/\b1176\.5\b/1000/g' $< > $@
	@[ $$(grep -c '\b1000\b' $@) -eq $$(grep -c '\b1176\.5\b' $<) ] && ! grep -q '1176' $@ \
	  || { echo "readback: the period was not replaced in $@"; rm -f $@; exit 1; }
handoff-readback: $(READBACK_TIMING)

# The table of release 1.2's cluster pins that the grade's floorplan reads, from the 1.2 final DEF
.PHONY: cluster-pins
cluster-pins: $(METAL_CLUSTER_BUILD)/results/$(METAL_CLUSTER_STAGE).def
	@python3 scripts/def_pins.py --def $< --out flow/1ghz/cluster/pins.tsv \
	  --title "Signal pins of the release 1.2 cluster, written by make cluster-pins from its final DEF (build of aae3ec1)"

# Setup margin of the cluster's repairs. The flat cluster counts port budgets from the mean arrival over every
# register, the tiles' own included, which is about 45 ps later at SS than the mean over the top's registers that
# the cluster's own timing uses, so a port path needs that much more slack at the cluster to meet it flat.
CLUSTER_SETUP_MARGIN := 50
$(CLUSTER_STAGES) $(CLUSTER_RESULTS)/7_trim.odb: SETUP_MARGIN := $(CLUSTER_SETUP_MARGIN)
