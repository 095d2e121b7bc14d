# 1 GHz grade: its own stages and the grade's release

# West input hold cells between the final cluster stage and its ECO
TRIM_GUARD := 8
TRIM_HOLD_CELL := BUFx4f_ASAP7_75t_SL
TRIM_HOLD_MAX := 8
export TRIM_GUARD TRIM_HOLD_CELL TRIM_HOLD_MAX
$(CLUSTER_RESULTS)/7_trim.odb: PNR_THREADS := $(CLUSTER_THREADS)
$(CLUSTER_RESULTS)/7_trim.odb: $(CLUSTER_RESULTS)/7_final.odb $(FLOW_LIB)/eco.tcl flow/1ghz/cluster_trim.tcl
	$(call cluster_stage,7_trim,flow/1ghz/cluster_trim.tcl)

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
