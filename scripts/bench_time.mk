# Bench time of each build's cluster bench, run alone

BENCH_TIME_CONFIGS ?= cluster cluster_1ghz cluster_lp cluster_p6
BENCH_TIME_SOURCES ?= eco-src p6-src
BENCH_TIME_OUT ?= build/bench_time
export BENCH_TIME_IDLE BENCH_TIME_WAIT_MIN BENCH_TIME_SEQUENTIAL

# Make the patched sources first, since the benches build from them; lp-src stands only in the low-power make call
.PHONY: bench-time
bench-time:
	@$(MAKE) --no-print-directory $(BENCH_TIME_SOURCES)
	@$(if $(filter cluster_lp,$(BENCH_TIME_CONFIGS)),$(MAKE) --no-print-directory GRADE=lp lp-src,true)
	@BENCH_TIME_OUT=$(BENCH_TIME_OUT) scripts/bench_time.sh $(BENCH_TIME_CONFIGS)
