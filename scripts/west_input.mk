# West input path of the flat cluster, taken apart: make west-input in the build's own make call (GRADE=p6, or
# west-input-rev12 for release 1.2), then west-input-compare

WEST_ENDPOINT ?= u_west_gearbox/in_valid_q*/D
WEST_PORT ?= west_in_valid
WEST_OUT = $(CLUSTER_BUILD)/west_input
WEST_THREADS ?= 4
west_env = FLAT_OUT=$(WEST_OUT) FLAT_LOAD=$(FLAT_SCRIPTS)/flat_load.tcl WEST_ENDPOINT='$(WEST_ENDPOINT)' \
  $(call flat_sdc,func) FLAT_MODE=func

.PHONY: west-input west-input-rev12 west-input-compare west-input-fault
west-input: PNR_THREADS := $(WEST_THREADS)
west-input:
	@rm -rf $(WEST_OUT); mkdir -p $(WEST_OUT)
	@echo "west: $(CLUSTER_RESULTS)/$(CLUSTER_FINAL) flat, slow corner, setup and hold"
	@$(flat_env) $(west_env) $(call flat_libs,slow) FLAT_CORNER=slow $(PNR_TOOL) scripts/west_input.tcl \
	  > $(WEST_OUT)/west_input_slow.log 2>&1 || { grep "^west:\|^Error" $(WEST_OUT)/west_input_slow.log; exit 1; }
	@grep "^west:" $(WEST_OUT)/west_input_slow.log
	@echo "west: fast corner, hold"
	@$(flat_env) $(west_env) $(call flat_libs,fast) FLAT_CORNER=fast $(PNR_TOOL) scripts/west_input.tcl \
	  > $(WEST_OUT)/west_input_fast.log 2>&1 || { grep "^west:\|^Error" $(WEST_OUT)/west_input_fast.log; exit 1; }
	@grep "^west:" $(WEST_OUT)/west_input_fast.log
	@echo "west: cluster over the tile's timing views, as the cluster's own sign-off sees it"
	@for corner in slow fast; do \
	  libs="$(SLOW_LIB_FILES) $(TILE_SLOW_LIB) $(CLUSTER_MACRO_LIBS)"; \
	  [ $$corner = slow ] || libs="$(FAST_LIB_FILES) $(TILE_FAST_LIB) $(CLUSTER_MACRO_LIBS)"; \
	  $(model_env) $(west_env) FLAT_LIBS="$$libs" FLAT_CORNER=$$corner $(PNR_TOOL) scripts/west_input.tcl \
	    > $(WEST_OUT)/west_model_$$corner.log 2>&1 || { grep "^west:\|^Error" $(WEST_OUT)/west_model_$$corner.log; exit 1; }; \
	  grep "^west:" $(WEST_OUT)/west_model_$$corner.log; \
	done
	@echo "west: placement of the stages in $(CLUSTER_RESULTS)/$(CLUSTER_FINAL).odb"
	@WEST_DB=$(CLUSTER_RESULTS)/$(CLUSTER_FINAL).odb WEST_STAGES=$(WEST_OUT)/west_flat_slow_setup_stages.txt \
	  WEST_PORT=$(WEST_PORT) WEST_TAG=$(CLUSTER_DESIGN) $(PNR_TOOL) scripts/west_place.tcl \
	  > $(WEST_OUT)/west_place.log 2>&1 || { grep "^west:\|^Error" $(WEST_OUT)/west_place.log; exit 1; }
	@grep "^west:" $(WEST_OUT)/west_place.log

west-input-rev12:
	@$(MAKE) --no-print-directory $(REV12) west-input

# Release 1.2 against the six-processor derivative unless told otherwise
WEST_BASE ?= $(METAL_CLUSTER_BUILD)/west_input
WEST_OTHER ?= build/p6/cluster/west_input
west-input-compare:
	@python3 scripts/west_compare.py $(WEST_BASE) $(WEST_OTHER)

# A session on an endpoint that the cluster lacks must stop, and so must a comparison without a table
WEST_FAULT = $(CLUSTER_BUILD)/west_input_fault
west-input-fault: PNR_THREADS := $(WEST_THREADS)
west-input-fault:
	@rm -rf $(WEST_FAULT); mkdir -p $(WEST_FAULT)
	@echo "west: session on u_west_gearbox/no_such_q*/D"
	@if $(flat_env) $(west_env) FLAT_OUT=$(WEST_FAULT) WEST_ENDPOINT='u_west_gearbox/no_such_q*/D' $(call flat_libs,slow) \
	    FLAT_CORNER=slow $(PNR_TOOL) scripts/west_input.tcl > $(WEST_FAULT)/session.log 2>&1; then \
	  echo "west: the session passed without its endpoint"; exit 1; fi
	@grep -o "west: .* matches 0 pins, not one" $(WEST_FAULT)/session.log
	@if python3 scripts/west_compare.py $(WEST_FAULT) $(WEST_FAULT) > $(WEST_FAULT)/compare.log; then \
	  echo "west: the comparison passed without tables"; exit 1; fi
	@cat $(WEST_FAULT)/compare.log
	@echo "west: both failed, as they must"
