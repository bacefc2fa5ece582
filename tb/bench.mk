# Testbench runs

BENCH_TOP := polc_tb
BENCH_DIR := build/bench
BENCH_PROGRAM := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_DESIGN = $(wildcard rtl/common/*.v rtl/partition/*.v rtl/top/*.v tb/macros/*.v)
BENCH_FILES := tb/polc_tb_pkg.sv tb/polc_tb.sv
BENCH_CORE_PERIOD_NS := 0.909

# One run a word, its plusargs separated by commas
BENCH_RUNS := \
    test=workload \
    test=latency \
    test=resets \
    test=rules \
    test=rules,seed=2,gaps=3,withdraw=20 \
    test=replies \
    test=vectors,case=basic \
    test=vectors,case=saturation \
    test=vectors,case=config,ready=random:50 \
    test=vectors,case=covariance,ready=random:50 \
    test=vectors,case=rewrite,gaps=2

.PHONY: bench bench-xcheck

$(BENCH_PROGRAM): $(BENCH_DESIGN) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@echo "== building the testbench"
	$(SIM_BENCH) -j $(or $(THREADS),4) -Wno-fatal --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	    $(BENCH_DESIGN) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's own report is BENCH PASS
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/run.$$run.log; \
	    $(BENCH_PROGRAM) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_CORE_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
	        echo "pass  $$run  $$(grep -o 'cpu [0-9.]* s' $$log) $$(grep '^FIGURE ' $$log | tr '\n' ' ')"; \
	    else \
	        echo "FAIL  $$run, see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# Four-state run: no control output may be unknown once reset has acted
bench-xcheck:
	@mkdir -p $(BENCH_DIR)
	@echo "== four-state reset check"
	@$(SIM_RUN) $(BENCH_TOP) -- $(BENCH_DESIGN) $(BENCH_FILES) +test=xcheck > $(BENCH_DIR)/xcheck.log 2>&1; \
	last=$$(grep -v -e '^ *$$' $(BENCH_DIR)/xcheck.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "pass  test=xcheck"; else echo "FAIL  test=xcheck, see $(BENCH_DIR)/xcheck.log"; exit 1; fi
