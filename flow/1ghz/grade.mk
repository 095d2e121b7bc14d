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
# Only the grade's make call takes it: the release 1.2 cluster must rebuild to its digests.
CLUSTER_SETUP_MARGIN := 50
ifeq ($(GRADE),1ghz)
$(CLUSTER_STAGES) $(CLUSTER_RESULTS)/7_trim.odb: SETUP_MARGIN := $(CLUSTER_SETUP_MARGIN)
endif

# The drop-in: the grade's abstracts against release 1.2's, outline and every pin, and the same comparison on a
# cluster abstract with one pin shape moved, which it must fail
GRADE_BASE_TILE_LEF := $(METAL_TILE_BUILD)/results/$(DESIGN).lef
GRADE_BASE_CLUSTER_LEF := $(METAL_CLUSTER_BUILD)/views/$(CLUSTER_DESIGN).lef
.PHONY: grade-abstract grade-abstract-fault
grade-abstract:
	@python3 scripts/lef_compare.py --before $(GRADE_BASE_TILE_LEF) --after $(TILE_RESULTS)/$(DESIGN).lef --macro $(DESIGN)
	@python3 scripts/lef_compare.py --before $(GRADE_BASE_CLUSTER_LEF) --after $(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN).lef \
	  --macro $(CLUSTER_DESIGN)

grade-abstract-fault:
	@mkdir -p $(GRADE_PATHS)/fault
	@sed -f tests/cases/lef_compare/moved_pin.sed $(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN).lef > $(GRADE_PATHS)/fault/moved_pin.lef
	@! cmp -s $(CLUSTER_VIEW_DIR)/$(CLUSTER_DESIGN).lef $(GRADE_PATHS)/fault/moved_pin.lef \
	  || { echo "abstract: the case left the cluster abstract as it was"; exit 1; }
	@if python3 scripts/lef_compare.py --before $(GRADE_BASE_CLUSTER_LEF) --after $(GRADE_PATHS)/fault/moved_pin.lef \
	    --macro $(CLUSTER_DESIGN); then echo "abstract: the comparison passed a moved pin"; exit 1; fi
	@echo "abstract: the cluster abstract with a moved pin failed, as it must"

# The 1 GHz grade from a clean checkout: the release 1.2 layouts rebuilt and held to their digests beside the grade's
# layouts, then the grade's sign-off at both levels with the release bars, its own checks, hand-off and read-back
GRADE_OWN_CHECKS := check-tile tile-slack-table scan-shift divider-phase reset-x cluster-flat-timing \
  cluster-model-timing cluster-clock-checks spare-check grade-abstract grade-abstract-fault grade-paths tile-budget \
  waited waited-fault vt-table
.PHONY: release-1ghz grade-layouts
# The two layout builds run side by side as two make calls, each in order, since a parallel make would start a
# cluster before its tile's views exist. The release 1.2 build's report follows the grade's.
release-1ghz:
	@$(MAKE) --no-print-directory eco-src rev13-src
	@mkdir -p build
	@$(MAKE) --no-print-directory rev12-layouts > build/rev12_layouts.log 2>&1 & \
	  $(MAKE) --no-print-directory grade-layouts || status=$$?; \
	  wait $$! || status=$$?; echo "release 1.2 layouts:"; cat build/rev12_layouts.log; exit $${status:-0}
	@$(MAKE) --no-print-directory GRADE=1ghz OWN_CHECKS="$(GRADE_OWN_CHECKS)" release-changed

grade-layouts:
	@$(MAKE) --no-print-directory GRADE=1ghz tile cluster-tile-views cluster cluster-views

# Cells and area by threshold-voltage class, tile and cluster, from the final netlists
.PHONY: vt-table
vt-table:
	@mkdir -p $(GRADE_PATHS)
	@python3 scripts/vt_table.py --lefs $(SC_LEFS) --tile $(TILE_RESULTS)/$(FINAL_STAGE).v \
	  --cluster $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).v --out $(GRADE_PATHS)/vt_table.tsv
