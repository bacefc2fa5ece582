# Release 1.3's saturation run against faulty copies of the RTL

# Each patch here plants one fault, its first line says which, in a copy of the sources after both releases'
# patches. The target builds the bench of the good copy and of each faulty one, runs +test=saturation on each, and
# passes when the good copy's run passes and every faulty copy's run fails. A run is judged as make bench judges it.
SATURATION_SELFTEST_DIR := build/saturation-selftest
SATURATION_FAULTS := $(basename $(notdir $(sort $(wildcard tests/saturation/*.patch))))
SATURATION_SELFTEST_RUN := test=saturation +crossings=2

.PHONY: saturation-bench-selftest

saturation-bench-selftest: $(SATURATION_SOURCE)/patched
	@failed=0; \
	for copy in good $(SATURATION_FAULTS); do \
	    dir=$(SATURATION_SELFTEST_DIR)/$$copy; \
	    rm -rf $$dir && mkdir -p $$dir && cp -r $(SATURATION_SOURCE)/rtl $(SATURATION_SOURCE)/tb $$dir/ || exit 1; \
	    if [ $$copy != good ]; then \
	        patch -d $$dir -p1 -s --no-backup-if-mismatch < tests/saturation/$$copy.patch || exit 1; \
	    fi; \
	    $(MAKE) --no-print-directory -C $$dir -f tb/bench.mk build/bench/obj/$(BENCH_TOP) SIM_BENCH="$(SIM_BENCH)" \
	        THREADS=$(THREADS) > $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; exit 1; }; \
	    log=$$dir/run.log; \
	    (cd $$dir && ./build/bench/obj/$(BENCH_TOP) +$(SATURATION_SELFTEST_RUN) +period_ns=$(BENCH_CORE_PERIOD_NS)) > $$log 2>&1; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then verdict=pass; else verdict=FAIL; fi; \
	    if [ $$copy = good ]; then wanted=pass; else wanted=FAIL; fi; \
	    if [ $$verdict = $$wanted ]; then judged=ok; else judged=WRONG; failed=$$((failed + 1)); fi; \
	    echo "$$judged  $$copy: $$verdict, $$wanted required, $$(grep -o 'cpu [0-9.]* s' $$log), $$(grep -c ' ERROR ' $$log) errors"; \
	    grep ' ERROR ' $$log | head -n 4 | sed 's/^\[ *\([0-9.]*\) ns\] ERROR saturation:/    \1 ns:/'; \
	done; \
	echo "saturation-bench-selftest: $$failed of $(words good $(SATURATION_FAULTS)) copies judged wrongly"; \
	[ $$failed -eq 0 ]
