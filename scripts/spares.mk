# Spare cell check of both levels, and the list of spares for the hand-off

# Each make call writes the lists beside its own builds, so that those of the changed levels never replace those of
# the base
SPARE_BUILD := $(dir $(TILE_BUILD))spares
SPARE_TILE_STAGE ?= $(FINAL_STAGE)
SPARE_DOMAINS := $(SPARE_CORE_DOMAIN) $(SPARE_RING_DOMAIN)
# Spares that a metal-only change takes into use, by instance name, at each level; they keep only the clock and
# chain rules. None are used in release 1.1; the make call of the changed levels names those of its change.
SPARE_USED_tile ?=
SPARE_USED_cluster ?=
spare_env = SPARE_LEVEL=$(1) SPARE_DB=$(2) SPARE_DOMAINS="$(SPARE_DOMAINS)" MACRO_LEFS="$(3)" \
  SPARE_USED="$(if $(4),$(4),$(SPARE_USED_$(1)))"

.PHONY: spare-check spare-check-tile spare-check-cluster spare-check-fault

spare-check: spare-check-tile spare-check-cluster

spare-check-tile: $(TILE_RESULTS)/$(SPARE_TILE_STAGE).odb
	@mkdir -p $(SPARE_BUILD)
	@$(call spare_env,tile,$(TILE_RESULTS)/$(SPARE_TILE_STAGE).odb,$(MACRO_LEFS)) SPARE_LIST=$(SPARE_BUILD)/tile.csv \
	  $(PNR_TOOL) scripts/spare_check.tcl > $(SPARE_BUILD)/tile.log 2>&1 || true
	@grep '^spares' $(SPARE_BUILD)/tile.log || { tail -5 $(SPARE_BUILD)/tile.log; exit 1; }
	@tail -1 $(SPARE_BUILD)/tile.log | grep -q '^spares tile: PASS'

spare-check-cluster:
	@mkdir -p $(SPARE_BUILD)
	@$(cluster_env) $(call spare_env,cluster,$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).odb,$(CLUSTER_MACRO_LEFS)) \
	  MACRO_HALO=0 SPARE_LIST=$(SPARE_BUILD)/cluster.csv $(PNR_TOOL) scripts/spare_check.tcl \
	  > $(SPARE_BUILD)/cluster.log 2>&1 || true
	@grep '^spares' $(SPARE_BUILD)/cluster.log || { tail -5 $(SPARE_BUILD)/cluster.log; exit 1; }
	@tail -1 $(SPARE_BUILD)/cluster.log | grep -q '^spares cluster: PASS'

# The check on a damaged copy of the tile, which it must fail with each damage named. The damaged copy has spares
# of its own in use: a flop cut out of its chain, whose QN drives two used gates only, and a name with no spare. They
# lie in group 00, the one group that the damage keeps.
SPARE_FAULT := $(SPARE_BUILD)/fault
SPARE_FAULT_FLOP := spare_00_sdfhx1_1
SPARE_FAULT_UNKNOWN := spare_00_nand2x1_2
SPARE_FAULT_USED := $(SPARE_FAULT_FLOP) spare_00_nor2x1_0 spare_00_aoi21x1_0 $(SPARE_FAULT_UNKNOWN)
SPARE_FAULT_MESSAGES := 'FAIL: every data input of a spare on a tie cell' 'FAIL: every spare flop stitched into a chain' \
  'FAIL: every spare flop stitched into a chain .*$(SPARE_FAULT_FLOP) ' 'FAIL: every one of .* logic cells within' \
  'FAIL: 8 revision bits' 'FAIL: every used name matches a spare .*not: $(SPARE_FAULT_UNKNOWN)' \
  'excess: no whole group left'
spare-check-fault: $(TILE_RESULTS)/$(SPARE_TILE_STAGE).odb
	@mkdir -p $(SPARE_FAULT)
	@$(call spare_env,tile,$(TILE_RESULTS)/$(SPARE_TILE_STAGE).odb,$(MACRO_LEFS),$(SPARE_FAULT_USED)) \
	  SPARE_DAMAGED_DB=$(SPARE_FAULT)/damaged.odb $(PNR_TOOL) scripts/spare_damage.tcl > $(SPARE_FAULT)/damage.log 2>&1 \
	  || { tail -5 $(SPARE_FAULT)/damage.log; exit 1; }
	@grep '^damage:' $(SPARE_FAULT)/damage.log
	@if $(call spare_env,tile,$(SPARE_FAULT)/damaged.odb,$(MACRO_LEFS),$(SPARE_FAULT_USED)) $(PNR_TOOL) \
	    scripts/spare_check.tcl > $(SPARE_FAULT)/check.log 2>&1; then echo "spares: the check passed a damaged tile"; exit 1; fi
	@for message in $(SPARE_FAULT_MESSAGES); do \
	  grep "^spares tile: $$message" $(SPARE_FAULT)/check.log || { echo "spares: no failure for $$message"; exit 1; }; done
	@echo "spares: the damaged tile failed, as it must"
