# Testbench runs

BENCH_TOP := polc_tb
BENCH_DIR := build/bench
BENCH_PROGRAM := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_DESIGN = $(wildcard rtl/common/*.v rtl/partition/*.v rtl/top/*.v tb/macros/*.v)
# The partition entry monitor reaches inside the design, so only the project's own runs bind it in
BENCH_FILES := tb/polc_tb_pkg.sv tb/polc_tb.sv tb/polc_partition_entry_monitor.sv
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

.PHONY: bench bench-xcheck bench-partition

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

# Partition bench on the partition's own ports
PARTITION_BENCH_TOP := polc_partition_tb
PARTITION_BENCH_DIR := build/bench-partition
PARTITION_BENCH_PROGRAM := $(PARTITION_BENCH_DIR)/obj/$(PARTITION_BENCH_TOP)
PARTITION_BENCH_DESIGN = rtl/common/polc_clock_gate.v rtl/common/polc_sram_256x128.v rtl/common/polc_sram_64x28.v \
    $(wildcard rtl/partition/*.v) tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x28.v tb/macros/ICGx1_ASAP7_75t_L.v
PARTITION_BENCH_FILES := tb/polc_partition_tb.sv

# Keep these runs the same as the extra bench of signoff/polc_partition.toml
PARTITION_BENCH_RUNS := \
    test=frames \
    test=frames,seed=2,gaps=3 \
    test=resets,seed=3 \
    test=orders,seed=4 \
    test=release,seed=5

$(PARTITION_BENCH_PROGRAM): $(PARTITION_BENCH_DESIGN) $(PARTITION_BENCH_FILES)
	@mkdir -p $(PARTITION_BENCH_DIR)
	@echo "== building the partition testbench"
	$(SIM_BENCH) -j $(or $(THREADS),4) -Wno-fatal --top-module $(PARTITION_BENCH_TOP) --Mdir $(PARTITION_BENCH_DIR)/obj -o $(PARTITION_BENCH_TOP) \
	    $(PARTITION_BENCH_DESIGN) $(PARTITION_BENCH_FILES) > $(PARTITION_BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(PARTITION_BENCH_DIR)/build.log; exit 1; }

# A run passes as in the bench target above
bench-partition: $(PARTITION_BENCH_PROGRAM)
	@failed=0; \
	for run in $(PARTITION_BENCH_RUNS); do \
	    log=$(PARTITION_BENCH_DIR)/run.$$run.log; \
	    $(PARTITION_BENCH_PROGRAM) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_CORE_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
	        echo "pass  $$run  $$(grep -o 'cpu [0-9.]* s' $$log)"; \
	    else \
	        echo "FAIL  $$run, see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "bench-partition: $$failed of $(words $(PARTITION_BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]
