# Metal-only change of release 1.2 on the rebuilt release 1.1 layouts
# The release 1.1 layouts are built by the stages above in build/tile and build/cluster. The changed levels live
# in build/eco, where a second make call with TILE_BUILD, FINAL_STAGE, CLUSTER_BUILD and CLUSTER_FINAL pointing
# there builds their views, checks and hand-off with the rules above.

METAL_DIR := eco/rev12
METAL_MIN_LAYER := M2
METAL_MAX_LAYER := M4
METAL_SCRIPTS := $(FLOW_LIB)/metal_edit.tcl $(FLOW_LIB)/metal_route.tcl $(FLOW_LIB)/def_splice.py \
  $(FLOW_LIB)/metal_final.tcl $(FLOW_LIB)/setup.tcl
METAL_SPARES_tile := spare_04_nor2x1_0 spare_04_nand2x1_0 spare_09_sdfhx1_0 spare_09_nor2x1_0 spare_09_nor2x1_1 \
  spare_09_aoi21x1_0 spare_09_ao22x1_0 spare_09_aoi22x1_0 spare_09_invx2_0 spare_revision_0 spare_revision_1
METAL_SPARES_cluster := spare_revision_0 spare_revision_1
METAL_TILE_BUILD := build/eco/tile
METAL_TILE_BASE := build/tile/results/7_final.odb
METAL_TILE_STAGE := 8_metal
METAL_TILE_NETS := eco12_token_missing eco12_waited_next eco12_read_data
METAL_CLUSTER_BUILD := build/eco/cluster
METAL_CLUSTER_BASE := build/cluster/results/8_eco.odb
METAL_CLUSTER_STAGE := 9_metal
METAL_CLUSTER_NETS :=

# Stamps of each level's change, in its own folder so that both make calls share them
define metal_stamp
$(1)/stamps/metal: FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' $$(foreach var,$(2),'$$(var)=$$($$(var))'); sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs of the metal-only change changed"; fi
endef
METAL_VARS := METAL_MIN_LAYER METAL_MAX_LAYER ROUTE_ITERATIONS
$(eval $(call metal_stamp,$(METAL_TILE_BUILD),$(METAL_VARS) METAL_SPARES_tile METAL_TILE_NETS,$(METAL_SCRIPTS) \
  $(METAL_DIR)/tile.tcl))
$(eval $(call metal_stamp,$(METAL_CLUSTER_BUILD),$(METAL_VARS) METAL_SPARES_cluster METAL_CLUSTER_NETS,\
  $(METAL_SCRIPTS) $(METAL_DIR)/cluster.tcl))

# Run the edit, route, splice and final steps of one level: level, base database, change script, build folder,
# stage, environment, nets to report
define metal_stage
	@mkdir -p $(4)/results $(4)/reports $(4)/logs $(4)/work
	@echo "$(1): metal-only change on $(2)"
	@$(6) RESULTS_DIR=$(4)/results REPORTS_DIR=$(4)/reports LOGS_DIR=$(4)/logs METAL_WORK=$(4)/work \
	  METAL_BASE=$(2) METAL_CHANGE=$(3) SPARE_USED="$(METAL_SPARES_$(1))" \
	  $(PNR_TOOL) -log $(4)/logs/$(5)_edit.log $(FLOW_LIB)/metal_edit.tcl > /dev/null \
	  || { grep -h "rror" $(4)/logs/$(5)_edit.log; exit 1; }
	@grep -h "^metal:.*nets changed" $(4)/logs/$(5)_edit.log
	@$(6) METAL_WORK=$(4)/work METAL_MIN_LAYER=$(METAL_MIN_LAYER) METAL_MAX_LAYER=$(METAL_MAX_LAYER) \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(PNR_TOOL) -log $(4)/logs/$(5)_route.log $(FLOW_LIB)/metal_route.tcl \
	  > /dev/null || { grep -h "rror" $(4)/logs/$(5)_route.log; exit 1; }
	@grep -h "^metal:\|Number of violations" $(4)/logs/$(5)_route.log | tail -2
	@python3 $(FLOW_LIB)/def_splice.py --patched $(4)/work/patched.def --routed $(4)/work/routed.def \
	  --nets $(4)/work/changed_nets.txt --out $(4)/work/spliced.def
	@$(6) RESULTS_DIR=$(4)/results REPORTS_DIR=$(4)/reports LOGS_DIR=$(4)/logs METAL_WORK=$(4)/work \
	  METAL_STAGE=$(5) METAL_REPORT_NETS="$(7)" \
	  $(PNR_TOOL) -log $(4)/logs/$(5).log $(FLOW_LIB)/metal_final.tcl > /dev/null \
	  || { grep -h "rror" $(4)/logs/$(5).log; exit 1; }
	@grep -h "^$(5):" $(4)/logs/$(5).log
endef

.PHONY: metal-tile metal-cluster
metal-tile: $(METAL_TILE_BUILD)/results/$(METAL_TILE_STAGE).odb
$(METAL_TILE_BUILD)/results/$(METAL_TILE_STAGE).odb: $(METAL_TILE_BASE) $(METAL_TILE_BUILD)/stamps/metal
	$(call metal_stage,tile,$<,$(METAL_DIR)/tile.tcl,$(METAL_TILE_BUILD),$(METAL_TILE_STAGE),$(tile_env),$(METAL_TILE_NETS))

# The cluster's change reads the changed tile's views, so it runs in the make call of the changed levels
ifeq ($(CLUSTER_BUILD),$(METAL_CLUSTER_BUILD))
metal-cluster: $(METAL_CLUSTER_BUILD)/results/$(METAL_CLUSTER_STAGE).odb
$(METAL_CLUSTER_BUILD)/results/$(METAL_CLUSTER_STAGE).odb: $(METAL_CLUSTER_BASE) $(METAL_CLUSTER_BUILD)/stamps/metal \
    $(CLUSTER_VIEWS)
	$(call metal_stage,cluster,$<,$(METAL_DIR)/cluster.tcl,$(METAL_CLUSTER_BUILD),$(METAL_CLUSTER_STAGE),$(cluster_env),$(METAL_CLUSTER_NETS))
endif

# The rebuilt release 1.1 layouts against the digests recorded from a build of its commit: each level's final
# DEF, and its GDS written again without time stamps
METAL_BASE_DIGESTS := $(METAL_DIR)/base.sha256
METAL_BASE_FILES := build/tile/results/7_final.def build/tile/results/lec_tile.gds build/cluster/results/8_eco.def \
  build/cluster/results/lec_cluster.gds
METAL_BASE_ROOT ?= .

define metal_digests
	@for file in $(or $(2),$(METAL_BASE_FILES)); do \
	  [ -f $(METAL_BASE_ROOT)/$$file ] || { echo "base: no $(METAL_BASE_ROOT)/$$file"; exit 1; }; \
	  case $$file in \
	    *.gds) $(KLAYOUT) -zz -r scripts/gds_digest.py -rd gds=$(METAL_BASE_ROOT)/$$file | grep -v "^ *$$" ;; \
	    *) sha256sum $(METAL_BASE_ROOT)/$$file ;; \
	  esac | awk -v name=$$file '{ print $$1 "  " name }'; done > $(1)
endef

.PHONY: base-digest base-check
base-digest:
	@mkdir -p build/eco
	$(call metal_digests,build/eco/base_digests.txt)
	@{ echo "# Digests of the release 1.1 layouts, written by make base-digest METAL_BASE_ROOT=<a build of its commit>"; \
	  cat build/eco/base_digests.txt; } > $(METAL_BASE_DIGESTS)
	@cat $(METAL_BASE_DIGESTS)

base-check: $(METAL_BASE_FILES)
	@mkdir -p build/eco
	$(call metal_digests,build/eco/base_digests.txt)
	@if grep -v "^#" $(METAL_BASE_DIGESTS) | cmp -s - build/eco/base_digests.txt; then \
	  echo "base: the rebuilt release 1.1 layouts equal the recorded ones ($(words $(METAL_BASE_FILES)) files)"; \
	else diff <(grep -v "^#" $(METAL_BASE_DIGESTS)) build/eco/base_digests.txt; \
	  echo "base: FAIL, the rebuilt release 1.1 layouts differ from the recorded ones"; exit 1; fi

# The same for the release 1.2 layouts, against the digests recorded from a build of its commit aae3ec1
METAL_FINAL_DIGESTS := $(METAL_DIR)/final.sha256
METAL_FINAL_FILES := $(METAL_TILE_BUILD)/results/$(METAL_TILE_STAGE).def $(METAL_TILE_BUILD)/results/$(DESIGN).gds \
  $(METAL_CLUSTER_BUILD)/results/$(METAL_CLUSTER_STAGE).def $(METAL_CLUSTER_BUILD)/results/$(CLUSTER_DESIGN).gds

.PHONY: final-digest final-check final-check-fault
final-digest:
	@mkdir -p build/eco
	$(call metal_digests,build/eco/final_digests.txt,$(METAL_FINAL_FILES))
	@{ echo "# Digests of the release 1.2 layouts, written by make final-digest METAL_BASE_ROOT=<a build of aae3ec1>"; \
	  cat build/eco/final_digests.txt; } > $(METAL_FINAL_DIGESTS)
	@cat $(METAL_FINAL_DIGESTS)

final-check:
	@mkdir -p build/eco
	$(call metal_digests,build/eco/final_digests.txt,$(METAL_FINAL_FILES))
	@if grep -v "^#" $(METAL_FINAL_DIGESTS) | cmp -s - build/eco/final_digests.txt; then \
	  echo "final: the rebuilt release 1.2 layouts equal the recorded ones ($(words $(METAL_FINAL_FILES)) files)"; \
	else diff <(grep -v "^#" $(METAL_FINAL_DIGESTS)) build/eco/final_digests.txt; \
	  echo "final: FAIL, the rebuilt release 1.2 layouts differ from the recorded ones"; exit 1; fi

# The same check on a copy with one cell of the cluster's DEF moved by a site, which it must fail
METAL_FINAL_FAULT := build/eco/final_fault
final-check-fault:
	@for file in $(METAL_FINAL_FILES); do mkdir -p $(METAL_FINAL_FAULT)/$$(dirname $$file); \
	  cp $$file $(METAL_FINAL_FAULT)/$$file; done
	@perl -0777 -i -pe 's/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 54)/e or die "final fault: no placed cell\n"' \
	  $(METAL_FINAL_FAULT)/$(METAL_CLUSTER_BUILD)/results/$(METAL_CLUSTER_STAGE).def
	@if $(MAKE) --no-print-directory final-check METAL_BASE_ROOT=$(METAL_FINAL_FAULT); then \
	  echo "final: the check passed a moved cell"; exit 1; fi
	@echo "final: the copy with a moved cell failed, as it must"

# The changed levels against release 1.1: each GDS may differ only on the mask list, which is every wire and via
# layer that the frozen sections leave out, and each abstract keeps its outline and pins
ECO_RTL_DIR ?= build/eco/src/rtl
METAL_MASKS := M1 V1 M2 V2 M3 V3 M4
METAL_XOR := build/eco/xor
METAL_XOR_THREADS := 4
METAL_CLUSTER_VIEWS_BASE := build/cluster/views/$(CLUSTER_DESIGN).lef
METAL_CLUSTER_GDS := $(METAL_CLUSTER_BUILD)/results/$(CLUSTER_DESIGN).gds

# Compare one level's GDS: name, design, before, after
define metal_xor
	@mkdir -p $(METAL_XOR)
	@echo "xor: $(1), $(3) against $(4)"
	@$(KLAYOUT) -zz -r scripts/gds_xor.py -rd before=$(3) -rd after=$(4) -rd design=$(2) -rd tech=$(KLAYOUT_TECH) \
	  -rd allowed="$(METAL_MASKS)" -rd threads=$(METAL_XOR_THREADS) -rd out=$(METAL_XOR)/$(1).tsv \
	  > $(METAL_XOR)/$(1).log 2>&1; status=$$?; grep -h "differ\|PASS\|FAIL" $(METAL_XOR)/$(1).log; exit $$status
endef

.PHONY: metal-xor metal-xor-fault
metal-xor: cluster-views
	$(call metal_xor,tile,$(DESIGN),build/tile/results/$(DESIGN).gds,$(METAL_TILE_BUILD)/results/$(DESIGN).gds)
	$(call metal_xor,cluster,$(CLUSTER_DESIGN),build/cluster/results/$(CLUSTER_DESIGN).gds,$(METAL_CLUSTER_GDS))
	@python3 scripts/lef_compare.py --before build/tile/results/$(DESIGN).lef \
	  --after $(METAL_TILE_BUILD)/results/$(DESIGN).lef --macro $(DESIGN)
	@python3 scripts/lef_compare.py --before $(METAL_CLUSTER_VIEWS_BASE) \
	  --after $(METAL_CLUSTER_BUILD)/views/$(CLUSTER_DESIGN).lef --macro $(CLUSTER_DESIGN)

# The same comparisons on a changed cluster GDS with one cell moved and on a tile abstract with one pin shape
# moved, which they must fail
metal-xor-fault:
	@mkdir -p $(METAL_XOR)/fault
	@$(KLAYOUT) -zz -r scripts/gds_move_cell.py -rd gds=$(METAL_CLUSTER_BUILD)/results/$(CLUSTER_DESIGN).gds \
	  -rd design=$(CLUSTER_DESIGN) -rd distance=0.054 -rd out=$(METAL_XOR)/fault/moved.gds
	@if $(MAKE) --no-print-directory metal-xor-one METAL_XOR=$(METAL_XOR)/fault \
	    METAL_XOR_AFTER=$(METAL_XOR)/fault/moved.gds; then \
	  echo "xor: the comparison passed a GDS with a moved cell"; exit 1; fi
	@grep -q "FAIL, layers outside the list differ" $(METAL_XOR)/fault/cluster.log \
	  || { echo "xor: the moved cell failed without naming layers"; exit 1; }
	@sed -f tests/cases/lef_compare/moved_pin.sed $(METAL_TILE_BUILD)/results/$(DESIGN).lef > $(METAL_XOR)/fault/moved_pin.lef
	@if python3 scripts/lef_compare.py --before build/tile/results/$(DESIGN).lef --after $(METAL_XOR)/fault/moved_pin.lef \
	    --macro $(DESIGN); then echo "xor: the abstract comparison passed a moved pin"; exit 1; fi
	@echo "xor: the moved cell and the moved pin failed, as they must"

.PHONY: metal-xor-one
metal-xor-one:
	$(call metal_xor,cluster,$(CLUSTER_DESIGN),build/cluster/results/$(CLUSTER_DESIGN).gds,$(METAL_XOR_AFTER))

# The same check on a copy of the base with one cell of the tile's DEF moved by a site, which it must fail
METAL_BASE_FAULT := build/eco/base_fault
.PHONY: base-check-fault
base-check-fault: $(METAL_BASE_FILES)
	@for file in $(METAL_BASE_FILES); do mkdir -p $(METAL_BASE_FAULT)/$$(dirname $$file); \
	  cp $$file $(METAL_BASE_FAULT)/$$file; done
	@perl -0777 -i -pe 's/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 54)/e or die "base fault: no placed cell\n"' \
	  $(METAL_BASE_FAULT)/build/tile/results/7_final.def
	@if $(MAKE) --no-print-directory base-check METAL_BASE_ROOT=$(METAL_BASE_FAULT); then \
	  echo "base: the check passed a moved cell"; exit 1; fi
	@echo "base: the copy with a moved cell failed, as it must"

# Slack of every path through the change: each output of a used spare, in the tile alone and in the flat cluster,
# worst setup at SS and worst hold at FF in func
METAL_PATHS := build/eco/paths
define metal_paths
	@mkdir -p $(METAL_PATHS)
	@$(if $(filter cluster,$(1)),$(flat_env)) FLAT_OUT=$(METAL_PATHS) FLAT_MODE=func FLAT_CORNER=$(2) \
	  FLAT_SDC=$(if $(filter tile,$(1)),$(SDC_FILE),$(CLUSTER_SDC)) \
	  $(if $(filter tile,$(1)),FLAT_TILE_NETLIST=$(TILE_RESULTS)/$(FINAL_STAGE).v FLAT_TILE_SPEF=$(TILE_RESULTS)/$(FINAL_STAGE).spef) \
	  FLAT_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS) \
	  $(if $(filter cluster,$(1)),$(CLUSTER_MACRO_LIBS))" METAL_SPARES="$(METAL_SPARES_tile)" \
	  $(PNR_TOOL) scripts/metal_paths.tcl > $(METAL_PATHS)/$(1)_$(2).log 2>&1 || { tail -5 $(METAL_PATHS)/$(1)_$(2).log; exit 1; }
	@grep -h "^metal paths:" $(METAL_PATHS)/$(1)_$(2).log
	@mv $(METAL_PATHS)/metal_paths_func_$(2).tsv $(METAL_PATHS)/$(1)_$(2).tsv
endef

.PHONY: metal-paths
metal-paths: PNR_THREADS := $(CLUSTER_THREADS)
metal-paths:
	$(call metal_paths,tile,slow)
	$(call metal_paths,tile,fast)
	$(call metal_paths,cluster,slow)
	$(call metal_paths,cluster,fast)

# The same report with clk_core 150 ps faster, which must fail on the new path
.PHONY: metal-paths-fault
metal-paths-fault: PNR_THREADS := $(CLUSTER_THREADS)
metal-paths-fault:
	@mkdir -p $(METAL_PATHS)/fault
	@sed 's/^create_clock -name clk_core -period 1176.5 /create_clock -name clk_core -period 1026.5 /' $(SDC_FILE) \
	  > $(METAL_PATHS)/fault/tile_func.sdc
	@! cmp -s $(SDC_FILE) $(METAL_PATHS)/fault/tile_func.sdc || { echo "metal paths: the clock was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory metal-paths-one METAL_PATHS=$(METAL_PATHS)/fault SDC_FILE=$(METAL_PATHS)/fault/tile_func.sdc; \
	  then echo "metal paths: the report passed a failing path"; exit 1; fi
	@grep -h "outputs of the change untimed or failing" $(METAL_PATHS)/fault/tile_slow.log
	@echo "metal paths: the faster clock failed, as it must"

.PHONY: metal-paths-one
metal-paths-one:
	$(call metal_paths,tile,slow)

# Nets of the release 1.1 tile netlist that carry the terms which the change needs, found by simulating the netlist
# and the RTL from the same random values; the table that eco/rev12/tile.tcl was written from
METAL_TERMS := build/eco/terms
.PHONY: metal-terms
metal-terms: $(METAL_TILE_BASE)
	@mkdir -p $(METAL_TERMS)
	@sed -e 's|{LIB_DIR}|$(LIB_DIR)|g' -e 's|{RTL_FILES}|$(RTL_FILES)|' -e 's|{OUT}|$(METAL_TERMS)/rtl.json|' \
	  scripts/net_terms.ys > $(METAL_TERMS)/rtl.ys
	@yosys -q -s $(METAL_TERMS)/rtl.ys -l $(METAL_TERMS)/rtl.log > /dev/null
	@python3 scripts/net_terms.py --netlist build/tile/results/7_final.v --rtl-json $(METAL_TERMS)/rtl.json \
	  --libs $(filter-out %SRAM%,$(TYPICAL_LIB_FILES)) --out $(METAL_TERMS)/terms.tsv
