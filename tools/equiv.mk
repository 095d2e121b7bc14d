# Equivalence check

EQUIV_WALL_S := 900
EQUIV_THREADS := 4

# Prove a netlist equal to its RTL: folder, level, top, netlist, RTL files, libraries, stages of synthesis.
# The checker refuses a path through a link and inputs in its working folder, so it runs in the real folder
# with every input copied into in/ below it. The scan outputs are taken off both sides, because the RTL ties
# them off and only the stitched netlist drives them.
define equiv_check
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equiv: $(2) reference from the RTL"
	@$(GATESYN) ref --top $(3) $(addprefix --lib ,$(6)) --remove-port $(SCAN_OUT) --findings $(1)/findings.txt \
	  -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@grep -h '^x \|^undriven \|^latch \|^stop ' $(1)/findings.txt || true

	@echo "equiv: $(2) netlist $(4) without $(SCAN_OUT)"
	@perl -0pe 's/^(module $(3)\s*\()(.*?)\);/$$1 . join(",", grep { !m{^\s*$(SCAN_OUT)\s*$$} } split(m{,}, $$2)) . ");"/mse; \
	  s/^(\s*)output(\s+\[[^\]]*\])?\s+$(SCAN_OUT);/$$1wire$$2 $(SCAN_OUT);/m' $(4) > $(1)/in/net.v
	@grep -q '^ *wire.* $(SCAN_OUT);' $(1)/in/net.v || { echo "equiv: $(SCAN_OUT) not found in $(4)"; exit 1; }
	@cp -r $(7) $(1)/in/stages

	@libraries=$$(printf "'%s', " $(abspath $(6))) && sed -e 's|@TOP@|$(3)|g' -e "s|@LIBERTY@|$${libraries%, }|" \
	  -e 's|@WALL_S@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv/$(2).yaml.in > $(1)/job.yaml
	@echo "equiv: $(2) proof, at most $(EQUIV_WALL_S) s"
	@cd -P $(1) && if $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; then \
	  grep -h 'Verdict' eqcheck.out; else status=$$?; tail -5 eqcheck.out; \
	  echo "equiv: $(2) not proved (exit $$status)"; exit 1; fi
endef
