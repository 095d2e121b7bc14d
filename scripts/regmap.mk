# Register map hand-off

REGMAP_DOC := doc/interface.rst
REGMAP_OUT := build/handoff
REGMAP_CASES := tests/cases/regmap
REGMAP_FAULT := build/regmap_fault

.PHONY: regmap regmap-fault

regmap:
	@mkdir -p $(REGMAP_OUT)
	@python3 scripts/regmap.py --doc $(REGMAP_DOC) --json $(REGMAP_OUT)/register_map.json \
	  --csv $(REGMAP_OUT)/register_map.csv

# Run the generator on a bad table, which it must refuse with the given message: case, message
define regmap_refuse
	@echo "regmap fault: $(REGMAP_CASES)/$(1).rst"
	@if python3 scripts/regmap.py --doc $(REGMAP_CASES)/$(1).rst --json $(REGMAP_FAULT)/$(1).json \
	    > $(REGMAP_FAULT)/$(1).log 2>&1; then \
	  cat $(REGMAP_FAULT)/$(1).log; echo "regmap fault: the generator accepted a bad table"; exit 1; fi
	@cat $(REGMAP_FAULT)/$(1).log
	@grep -qF "$(2)" $(REGMAP_FAULT)/$(1).log || { echo "regmap fault: no message '$(2)'"; exit 1; }
endef

regmap-fault:
	@mkdir -p $(REGMAP_FAULT)
	$(call regmap_refuse,missing_column,has no column 'Access')
	$(call regmap_refuse,bad_number,reset is not a number: '0x0FG')
	@echo "regmap fault: both bad tables were refused, as they must be"
