# Rosestone-POLC build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
-include flow/scan/scan.mk
-include eco/eco.mk
-include spares/spares.mk
-include eco/saturation.mk
-include tests/saturation/saturation.mk
-include handoff/handoff.mk

.DEFAULT_GOAL := synth
THREADS ?= 4
SIGNOFF ?= signoff
# Sign-off's results don't depend on its job count, unlike the layout steps'
SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_FLAGS=--release judges the release bars: nothing may stand pending, and extra benches don't count
SIGNOFF_FLAGS ?=

COMMON_RTL := $(wildcard rtl/common/*.v)
PARTITION_RTL := $(wildcard rtl/partition/*.v)
TOP_RTL := $(wildcard rtl/top/*.v)

# Layout results that the flow provides
PARTITION_PLACED_DEF ?= $(PARTITION_PNR)/2_place.def
PARTITION_PLACED_NETLIST ?= $(PARTITION_PNR)/2_place.v

.PHONY: synth synth-partition synth-top eq-partition early early-partition early-top \
        ci-bench ci-bench-partition ci-bench-top ci-bench-eco ci-bench-eco2 ci signoff signoff-partition signoff-top

# Synthesis
synth: synth-partition synth-top
synth-partition: build/synth/polc_partition/synth.v
synth-top: build/synth/polc_top/synth.v

build/synth/polc_partition/synth.v: $(SYNTH_SCRIPT) constraints/polc_partition.func.sdc $(COMMON_RTL) $(PARTITION_RTL)
	@echo "== synthesis of polc_partition"
	$(SYNTH) $(SYNTH_SCRIPT) polc_partition build/synth/polc_partition $(THREADS)

build/synth/polc_top/synth.v: $(SYNTH_SCRIPT) constraints/polc_top.func.sdc $(COMMON_RTL) $(TOP_RTL) rtl/partition/polc_partition.v
	@echo "== synthesis of polc_top"
	$(SYNTH) $(SYNTH_SCRIPT) polc_top build/synth/polc_top $(THREADS)

# Equivalence of the partition with its RTL
EQ_NETLIST ?= build/synth/polc_partition/synth.v
eq-partition: $(EQ_NETLIST)
	@echo "== equivalence of $(EQ_NETLIST) with the partition RTL"
	$(EQUIV_SCRIPT) polc_partition $(EQ_NETLIST) build/eq/polc_partition build/synth/polc_partition/stages $(THREADS)

# Constraints and taps before routing
early: early-partition early-top
early-partition: $(PARTITION_PLACED_DEF)
	@echo "== early sign-off of polc_partition$(REVISION_SUFFIX) on $(PARTITION_PLACED_DEF)"
	$(SIGNOFF) run signoff/polc_partition$(REVISION_CONFIG).toml -j $(THREADS) --early $(PARTITION_PLACED_DEF) \
	    --out build/signoff-early-partition$(REVISION_SUFFIX)

early-top: build/synth/polc_top/synth.v
	@echo "== early sign-off of polc_top$(REVISION_SUFFIX) on its synthesized netlist"
	$(SIGNOFF) run signoff/polc_top$(REVISION_CONFIG).toml -j $(THREADS) --early build/synth/polc_top/synth.v \
	    --out build/signoff-early-top$(REVISION_SUFFIX)

# The strip revision's settings, on its own placement and on the shared synthesized netlist
.PHONY: early-partition-strip early-top-strip
early-partition-strip:
	$(MAKE) --no-print-directory REVISION=strip early-partition

early-top-strip:
	$(MAKE) --no-print-directory REVISION=strip early-top

# The spare-cell pool's configurations before their layouts exist
# Lock and the early checks run on the placement and synthesized netlist of the released configurations. The tops'
# configurations name the ECO's design, whose files stand in the patched copy, and the released synthesized netlist
# stands in for their equivalence reference, which needs the partition's views.
.PHONY: early-spares early-partition-spares early-top-spares early-partition-strip-spares early-top-strip-spares
early-spares: early-partition-spares early-top-spares early-partition-strip-spares early-top-strip-spares

early-partition-spares: $(PARTITION_PLACED_DEF)
	@echo "== early sign-off of polc_partition$(REVISION_SUFFIX) with spares on $(PARTITION_PLACED_DEF)"
	$(SIGNOFF) run signoff/polc_partition$(REVISION_CONFIG)_spares.toml -j $(THREADS) --early $(PARTITION_PLACED_DEF) \
	    --out build/signoff-early-partition$(REVISION_SUFFIX)-spares

early-top-spares: build/synth/polc_top/synth.v $(ECO_SOURCE)/patched
	@echo "== early sign-off of polc_top$(REVISION_SUFFIX) with spares on its synthesized netlist"
	$(SIGNOFF) run signoff/polc_top$(REVISION_CONFIG)_spares.toml -j $(THREADS) --early build/synth/polc_top/synth.v \
	    --out build/signoff-early-top$(REVISION_SUFFIX)-spares

early-partition-strip-spares:
	$(MAKE) --no-print-directory REVISION=strip early-partition-spares

early-top-strip-spares:
	$(MAKE) --no-print-directory REVISION=strip early-top-spares

# The patched tops' configurations before their layouts exist, on the released synthesized netlist as above
.PHONY: early-top-eco2 early-top-strip-eco2
early-top-eco2: build/synth/polc_top/synth.v $(SATURATION_SOURCE)/patched
	@echo "== early sign-off of polc_top$(REVISION_SUFFIX) with the saturating field on its synthesized netlist"
	$(SIGNOFF) run signoff/polc_top$(REVISION_CONFIG)_eco2.toml -j $(THREADS) --early build/synth/polc_top/synth.v \
	    --out build/signoff-early-top$(REVISION_SUFFIX)-eco2

early-top-strip-eco2:
	$(MAKE) --no-print-directory REVISION=strip early-top-eco2

# Testbench checks of both levels
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
ci-bench: ci-bench-partition ci-bench-top
ci-bench-partition:
	@echo "== $(BENCH_CHECKS) of polc_partition"
	$(SIGNOFF) run signoff/polc_partition.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff-bench-partition

ci-bench-top:
	@echo "== $(BENCH_CHECKS) of polc_top"
	$(SIGNOFF) run signoff/polc_top.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff-bench-top

# The ECO configuration's bench on the patched copy, without its mutants to keep CI short
ECO_BENCH_CHECKS ?= lock,design,bench
ci-bench-eco: eco-source
	@echo "== $(ECO_BENCH_CHECKS) of polc_top_eco1"
	$(SIGNOFF) run signoff/polc_top_eco1.toml -j $(THREADS) --only $(ECO_BENCH_CHECKS) --out build/signoff-bench-eco1

# The release 1.3 configuration's bench on its patched copy, without its mutants
ci-bench-eco2: saturation-source
	@echo "== $(ECO_BENCH_CHECKS) of polc_top_eco2"
	$(SIGNOFF) run signoff/polc_top_eco2.toml -j $(THREADS) --only $(ECO_BENCH_CHECKS) --out build/signoff-bench-eco2

# Continuous integration
# The steps run in three lanes side by side, each step on THREADS threads. A lane runs its steps in order, and a
# step also waits for the steps in other lanes whose build files it reads. Every step runs even after another
# fails, so that one run reports them all, but a step whose input step failed counts as failed without running,
# since it would rebuild that step's files beside other steps.
CI_DIR := build/ci

# Lanes, balanced by the steps' times in a serial run
CI_LANE_1 := ci-bench-eco2 ci-bench-top eq-partition-placed bench saturation-bench-selftest
CI_LANE_2 := ci-bench-partition ci-bench-eco early-top-strip early-top-spares early-partition-spares early-top-eco2
CI_LANE_3 := synth-partition place-partition synth-top early-top early-partition floorplan-check early-partition-strip \
             early-partition-strip-spares early-top-strip-spares early-top-strip-eco2
CI_LANES := CI_LANE_1 CI_LANE_2 CI_LANE_3
CI_STEPS := $(foreach lane,$(CI_LANES),$($(lane)))
CI_STEP_TARGETS := $(addprefix ci-step-,$(CI_STEPS))

.PHONY: eq-partition-placed ci-steps $(CI_STEP_TARGETS)
eq-partition-placed:
	$(MAKE) --no-print-directory eq-partition EQ_NETLIST=$(PARTITION_PLACED_NETLIST)

# Order each lane, whatever the step before gave
# $(1) the lane's steps
define ci_lane
$(if $(word 2,$(1)),ci-step-$(word 2,$(1)): | ci-step-$(word 1,$(1))
$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
endef
$(foreach lane,$(CI_LANES),$(eval $(call ci_lane,$($(lane)))))

# Steps that read another step's build files
ci-step-place-partition: ci-step-synth-partition
ci-step-eq-partition-placed ci-step-early-partition ci-step-early-partition-spares: ci-step-place-partition
ci-step-early-partition-strip: ci-step-place-partition
ci-step-early-partition-strip-spares: ci-step-early-partition-strip
ci-step-early-top ci-step-early-top-strip: ci-step-synth-top
ci-step-early-top-spares ci-step-early-top-strip-spares: ci-step-synth-top ci-step-ci-bench-eco
ci-step-early-top-eco2 ci-step-early-top-strip-eco2: ci-step-synth-top ci-step-ci-bench-eco2
ci-step-saturation-bench-selftest: ci-step-ci-bench-eco2
ci-step-floorplan-check: ci-step-place-partition ci-step-synth-top

# Build the partition's views after early-top
# The top's configuration names them. With none built, early-top takes the partition as a block without arcs, but
# it fails on the LEF, SS and FF views that floorplan-check writes, which lack the TT view.
ci-step-floorplan-check: | ci-step-early-top

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@began=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(words $(CI_LANES)) ci-steps; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = passed ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ -n "$$failures" ]; then echo "== ci: failed:$$failures"; fi; \
	echo "== ci: $$(( $$(date +%s) - began )) s in all, in $(words $(CI_LANES)) lanes"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(CI_STEP_TARGETS)

# Run one step into its log, and print the log whole once the step ends
# The step's own make runs serially, outside CI's job slots and without -k, as it would alone. The jobserver is
# taken out of its flags, since make warns about -j1 in a submake that holds one.
$(CI_STEP_TARGETS): ci-step-%:
	@step=$*; log=$(CI_DIR)/$$step.log; start=$$(date +%s); \
	flock $(CI_DIR)/print.lock echo "== ci: $$step started, log in $$log"; \
	echo "== ci: $$step" > $$log; \
	missing=""; \
	for input in $(patsubst ci-step-%,%,$^); do \
	    [ "$$(cat $(CI_DIR)/$$input.result 2>/dev/null)" = passed ] || missing="$$missing $$input"; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "== ci: $$step not run, its input steps failed:$$missing" >> $$log; result=FAILED; \
	elif MAKEFLAGS="$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))" \
	    $(MAKE) --no-print-directory -S -j1 $$step >> $$log 2>&1; then \
	    result=passed; \
	else \
	    result=FAILED; \
	fi; \
	echo $$result > $(CI_DIR)/$$step.result; \
	echo "== ci: $$step $$result in $$(( $$(date +%s) - start )) s" >> $$log; \
	flock $(CI_DIR)/print.lock cat $$log

# Sign-off of release 1.3, and of every configuration
# make signoff rebuilds the layouts that release 1.3 starts from (release 1.0's of both levels and revisions,
# release 1.1's ECO'd tops and release 1.2's spared layouts), checks them against the released checksums, patches
# both revisions' tops, signs off the spared partitions and the patched tops, runs the own checks on both revisions
# and compares the two revisions' patches. make signoff-all signs off releases 1.0 to 1.2's ten configurations
# first, with their own checks. make signoff REVISION=strip (or base) does one revision's release 1.3 without the
# checksum and revision comparisons, which need both.
# Both revisions lay out the scan-inserted netlists that the base's placement decides, so the strip waits for
# them, and the two are then built and signed off side by side, each partition before its top.
ifeq ($(origin REVISION),command line)
signoff: saturation-revision
signoff-all: signoff-revision spares-revision saturation-revision
else
signoff:
	+@failed=0; \
	$(MAKE) --no-print-directory -j2 released-base released-strip || exit 1; \
	$(MAKE) --no-print-directory -j2 spared-base spared-strip || exit 1; \
	$(MAKE) --no-print-directory release-checksums || failed=1; \
	$(MAKE) --no-print-directory -j2 saturation-base saturation-strip || failed=1; \
	$(MAKE) --no-print-directory saturation-compare || failed=1; \
	test $$failed -eq 0

signoff-all:
	+@failed=0; \
	$(MAKE) --no-print-directory -j2 signoff-base signoff-strip || failed=1; \
	$(MAKE) --no-print-directory release-checksums || failed=1; \
	$(MAKE) --no-print-directory -j2 spares-base spares-strip || failed=1; \
	$(MAKE) --no-print-directory spare-compare-levels || failed=1; \
	$(MAKE) --no-print-directory -j2 saturation-base saturation-strip || failed=1; \
	$(MAKE) --no-print-directory saturation-compare || failed=1; \
	test $$failed -eq 0
endif

REVISION_MAKE := $(MAKE) --no-print-directory -j1
.PHONY: signoff-all signoff-revision signoff-base signoff-strip base-partition-scan base-layouts strip-partition-views \
        released-base released-strip spares-base spares-strip spared-base spared-strip saturation-base saturation-strip

signoff-revision: signoff-partition signoff-top signoff-eco
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory own-checks-eco

base-partition-scan:
	+$(REVISION_MAKE) REVISION=base scan-netlist-partition

base-layouts: base-partition-scan
	+$(REVISION_MAKE) REVISION=base views-partition finish-top scan-netlist-top eco-source eco-reference

strip-partition-views: base-partition-scan
	+$(REVISION_MAKE) REVISION=strip views-partition

signoff-base: base-layouts
	+$(REVISION_MAKE) REVISION=base signoff-revision

signoff-strip: base-layouts strip-partition-views
	+$(REVISION_MAKE) REVISION=strip signoff-revision

# The released layouts of each revision, and release 1.2's sign-off on them
released-base: base-layouts
	+$(REVISION_MAKE) REVISION=base finish-partition finish-top eco-top

released-strip: base-layouts strip-partition-views
	+$(REVISION_MAKE) REVISION=strip finish-partition finish-top eco-top

spares-base:
	+$(REVISION_MAKE) REVISION=base spares-revision

spares-strip:
	+$(REVISION_MAKE) REVISION=strip spares-revision

# Release 1.2's spared layouts of each revision, and release 1.3 on them
spared-base:
	+$(REVISION_MAKE) REVISION=base spares-layouts

spared-strip:
	+$(REVISION_MAKE) REVISION=strip spares-layouts

saturation-base:
	+$(REVISION_MAKE) REVISION=base saturation-revision

saturation-strip:
	+$(REVISION_MAKE) REVISION=strip saturation-revision

# Collect the testbench's throughput and latency on every final netlist of both revisions
.PHONY: netlist-figures
netlist-figures:
	python3 checks/netlist_figures.py runs/netlist-figures.txt polc_partition=build/signoff-partition \
	    polc_top=build/signoff-top polc_partition_strip=build/signoff-partition-strip polc_top_strip=build/signoff-top-strip \
	    polc_top_eco1=build/signoff-top-eco1 polc_top_strip_eco1=build/signoff-top-eco1-strip

# Each revision has its own configurations, such as signoff/polc_partition_strip.toml.
PARTITION_VIEWS := $(PARTITION_PNR)/views/polc_partition.lef \
                   $(foreach corner,SS TT FF,$(PARTITION_PNR)/views/polc_partition_$(corner).lib)
REVISION_CONFIG := $(subst -,_,$(REVISION_SUFFIX))

# A later revision's sign-off compares its layouts with the base's.
ifneq ($(REVISION),base)
FROZEN_PARTITION_START := $(BASE_PNR)/polc_partition/6_final.def
FROZEN_TOP_START := $(BASE_PNR)/polc_top/6_final.def
endif

signoff-partition: build/synth/polc_partition/synth.v $(PARTITION_PNR)/6_final.def $(PARTITION_PNR)/6_final.gds $(FROZEN_PARTITION_START)
	$(SIGNOFF) run signoff/polc_partition$(REVISION_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(PARTITION_SIGNOFF_OUT)

signoff-top: signoff-partition build/synth/polc_top/synth.v $(TOP_PNR)/6_final.def $(TOP_PNR)/6_final.gds $(PARTITION_VIEWS) \
            $(FROZEN_TOP_START)
	$(SIGNOFF) run signoff/polc_top$(REVISION_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_OUT)
