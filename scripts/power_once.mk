# Power of each build with every SRAM counted once, beside the sign-off figures

POWER_ONCE_CONFIG ?= scripts/power_once.toml
POWER_ONCE_BUILDS ?=
POWER_ONCE_CASES := tests/cases/power_once
POWER_ONCE_FAULT := build/power_once/fault

.PHONY: power-once power-once-fault
power-once:
	@mkdir -p build/power_once
	@python3 scripts/power_once.py $(POWER_ONCE_CONFIG) $(foreach build,$(POWER_ONCE_BUILDS),--only '$(build)') \
	  --csv build/power_once/table.csv

# Each bad input must stop the count with its own message
power-once-fault:
	@mkdir -p $(POWER_ONCE_FAULT)
	@for case in 'missing report:no report' 'no SRAM:has no SRAM instance' 'unparsed line:line 7 is not parsed'; do \
	  build=$${case%%:*}; message=$${case#*:}; \
	  echo "power once: case $$build"; \
	  if python3 scripts/power_once.py $(POWER_ONCE_CASES)/faults.toml --only "$$build" \
	      > $(POWER_ONCE_FAULT)/case.log 2>&1; then \
	    cat $(POWER_ONCE_FAULT)/case.log; echo "power once: the case '$$build' passed"; exit 1; fi; \
	  grep "FAIL, .*$$message" $(POWER_ONCE_FAULT)/case.log || { cat $(POWER_ONCE_FAULT)/case.log; exit 1; }; \
	done
	@echo "power once: every bad input failed, as it must"
