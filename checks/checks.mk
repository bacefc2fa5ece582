# Own sign-off checks

# Sign-off runs of both levels
PARTITION_SIGNOFF_OUT ?= build/signoff-partition$(REVISION_SUFFIX)
TOP_SIGNOFF_OUT ?= build/signoff-top$(REVISION_SUFFIX)
CHECKS_DIR ?= build/checks$(REVISION_SUFFIX)
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 1800

# The specification's limits
MAX_INSERTION_PS := 595
MAX_SKEW_PS := 100
MAX_SLVT_PCT := 35
UTILIZATION_PCT := 46

# Hold the strip revision to the utilization that its outline gives the same placed area, well under its 54% ceiling
ifeq ($(REVISION),strip)
UTILIZATION_PCT := 47.6
endif

# The final layout holds the tree and the hold buffers that the placed design still lacks, so it is held
# to one point of the target, half the floorplan check's band.
UTILIZATION_TOLERANCE_PCT := 1

TIMING_MODES := func shift
CHECK_CORNERS := SS FF

.PHONY: own-checks flat-timing clock-tree vt-mix utilization reset-check revision-pins power-breakdown

# Run one session of the router's timer, keeping its log and printing its progress
# $(1) check, $(2) script, $(3) log, $(4) NAME=VALUE pairs for the environment
define check_session
mkdir -p $(dir $(3)); \
echo "== $(2), log in $(3)"; \
timeout $(CHECKS_TIMEOUT) env THREADS=$(CHECKS_THREADS) CHECK_DIR=$(patsubst %/,%,$(dir $(3))) PARTITION_OUT=$(PARTITION_SIGNOFF_OUT) \
    TOP_OUT=$(TOP_SIGNOFF_OUT) $(4) $(PNR) -exit $(2) > $(3) 2>&1; status=$$?; \
grep -E '^$(1): ' $(3); \
if [ $$status -ne 0 ]; then grep -E '^Error' $(3) || tail -n 3 $(3); echo "== $(2) failed with status $$status"; failed=$$((failed + 1)); fi
endef

# Run every check even after a failure, so that one run reports them all
own-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k flat-timing clock-tree vt-mix utilization \
	    reset-check scan-check-partition scan-check-top $(if $(filter-out base,$(REVISION)),revision-pins)

flat-timing:
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        $(call check_session,flat_timing,checks/flat_timing.tcl,$(CHECKS_DIR)/flat_timing/$${mode}_$${corner}.log,MODE=$$mode CORNER=$$corner); \
	    done; \
	done; \
	test $$failed -eq 0

clock-tree:
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(call check_session,clock_tree,checks/clock_tree.tcl,$(CHECKS_DIR)/clock_tree/$$corner.log,CORNER=$$corner MAX_INSERTION_PS=$(MAX_INSERTION_PS) MAX_SKEW_PS=$(MAX_SKEW_PS)); \
	done; \
	test $$failed -eq 0

vt-mix:
	@echo "== checks/vt_mix.py"
	@timeout $(CHECKS_TIMEOUT) python3 checks/vt_mix.py --top $(TOP_SIGNOFF_OUT)/layout/final.v \
	    --partition $(PARTITION_SIGNOFF_OUT)/layout/final.v --limit $(MAX_SLVT_PCT)

utilization:
	@failed=0; \
	$(call check_session,utilization,checks/utilization.tcl,$(CHECKS_DIR)/utilization/utilization.log,TARGET_PCT=$(UTILIZATION_PCT) TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT)); \
	test $$failed -eq 0

# Four-state reset check: the testbench's +test=xcheck on both levels' final netlists
reset-check:
	@echo "== tests/reset/reset_final.tcl, log in $(CHECKS_DIR)/reset/sim.log"
	@timeout $(CHECKS_TIMEOUT) env SIM_RUN=$(SIM_RUN) YOSYS=$(YOSYS) tclsh tests/reset/reset_final.tcl $(CHECKS_DIR)/reset \
	    $(TOP_SIGNOFF_OUT)/layout/final.v $(PARTITION_SIGNOFF_OUT)/layout/final.v

# Check a revision's north pins and die edges against the base's
# Sign-off's frozen check compares the rest of the top's pins, its ports and its logic with the base's layout.
REVISION_PINS_DEF ?= $(TOP_PNR)/6_final.def
revision-pins: $(BASE_PNR)/polc_top/6_final.def $(REVISION_PINS_DEF)
	@echo "== checks/revision_pins.py on $(REVISION_PINS_DEF)"
	@python3 checks/revision_pins.py $(BASE_PNR)/polc_top/6_final.def $(REVISION_PINS_DEF)

# Power of both levels' sign-off runs by group, from each run's final netlist, parasitics and workload activity
power-breakdown:
	@failed=0; \
	mkdir -p $(CHECKS_DIR)/power; \
	for run in polc_partition:$(PARTITION_SIGNOFF_OUT) polc_top:$(TOP_SIGNOFF_OUT); do \
	    design=$${run%%:*}; run_dir=$${run#*:}; log=$(CHECKS_DIR)/power/$$design.log; \
	    echo "== checks/power_breakdown.tcl on $$run_dir, log in $$log"; \
	    timeout $(CHECKS_TIMEOUT) env RUN_DIR=$$run_dir DESIGN=$$design REPORT=$(CHECKS_DIR)/power/$$design.rpt \
	        $(STA) -no_splash -exit checks/power_breakdown.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^power_breakdown: ' $$log; \
	    if [ $$status -ne 0 ]; then grep -E '^Error' $$log || tail -n 3 $$log; echo "== $$design failed with status $$status"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# Spare-cell pool of release 1.2
# The specification's limits of each level come from spares/spares.mk.
SPARES_PNR ?= build/spares/pnr
SPARE_LEVEL ?= polc_top
SPARE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
comma := ,
SPARE_GENERAL_KINDS := inv,inv_strong,buf,buf_strong,nand2,nor2,ao21,ao22,oa21,oa22,xor2,sdff
SPARE_KINDS ?= $(SPARE_GENERAL_KINDS)$(if $(filter polc_top,$(SPARE_LEVEL)),$(comma)dff),fa,maj
SPARE_REACH_GENERAL_P95 ?= 25
SPARE_REACH_GENERAL_MAX ?= 60
SPARE_REACH_ARITHMETIC_P95 ?= 15
SPARE_REACH_ARITHMETIC_MAX ?= 30
SPARE_REACH_SKIP ?=
SPARES_REACH_DEF ?= $(SPARES_PNR)$(if $(filter base,$(REVISION)),,/$(REVISION))/$(SPARE_LEVEL)/6_final.def
SPARE_REACH_REPORT ?= $(CHECKS_DIR)/spares/reach_$(SPARE_LEVEL).tsv
SPARE_COMPARE_BASE ?= $(SPARES_PNR)/$(SPARE_LEVEL)/6_final.v
SPARE_COMPARE_STRIP ?= $(SPARES_PNR)/strip/$(SPARE_LEVEL)/6_final.v

.PHONY: spare-reach spare-compare release-checksums release-checksums-list spare-checks-selftest

spare-reach:
	@echo "== checks/spare_reach.py on $(SPARES_REACH_DEF)"
	@mkdir -p $(dir $(SPARE_REACH_REPORT))
	@timeout $(CHECKS_TIMEOUT) python3 checks/spare_reach.py $(SPARES_REACH_DEF) $(SPARE_LEFS) --kinds $(SPARE_KINDS) \
	    --general-p95 $(SPARE_REACH_GENERAL_P95) --general-max $(SPARE_REACH_GENERAL_MAX) \
	    --arithmetic-p95 $(SPARE_REACH_ARITHMETIC_P95) --arithmetic-max $(SPARE_REACH_ARITHMETIC_MAX) \
	    --report $(SPARE_REACH_REPORT) $(foreach pattern,$(SPARE_REACH_SKIP),--skip '$(pattern)') \
	    $(foreach name,$(SPARE_REACH_TAKEN),--taken $(name))

spare-compare:
	@echo "== checks/spare_compare.py on $(SPARE_COMPARE_BASE) and $(SPARE_COMPARE_STRIP)"
	@timeout $(CHECKS_TIMEOUT) python3 checks/spare_compare.py $(SPARE_COMPARE_BASE) $(SPARE_COMPARE_STRIP) \
	    $(foreach lef,$(SPARE_LEFS),--lef $(lef)) $(if $(SPARE_COMPARE_PATCH),--patch $(SPARE_COMPARE_PATCH))

# Released databases of releases 1.0 to 1.2, byte for byte but for the GDS dates
# RELEASE_ROOT names a project root whose build/ holds the build to check or list, by default this one.
RELEASE_ROOT ?= .
RELEASE_CHECKSUMS := spares/released.sha256
RELEASED_LEVELS := pnr/polc_partition pnr/polc_top eco/pnr/polc_top pnr/strip/polc_partition pnr/strip/polc_top \
                   eco/pnr/strip/polc_top
RELEASED_LEVELS += spares/pnr/polc_partition spares/pnr/polc_top spares/pnr/strip/polc_partition spares/pnr/strip/polc_top
RELEASED_FILES := build/synth/polc_partition/synth.v build/synth/polc_top/synth.v build/eco/reference/synth.v \
    $(foreach level,$(RELEASED_LEVELS),$(foreach file,odb def v spef gds,build/$(level)/6_final.$(file))) \
    $(foreach views,pnr/polc_partition/views pnr/strip/polc_partition/views spares/pnr/polc_partition/views \
        spares/pnr/strip/polc_partition/views,build/$(views)/polc_partition.lef \
        $(foreach corner,SS TT FF,build/$(views)/polc_partition_$(corner).lib))

release-checksums:
	@echo "== checks/release_checksums.py on $(RELEASE_CHECKSUMS) in $(RELEASE_ROOT)"
	@cd $(RELEASE_ROOT) && timeout $(CHECKS_TIMEOUT) python3 $(CURDIR)/checks/release_checksums.py check \
	    $(CURDIR)/$(RELEASE_CHECKSUMS)

release-checksums-list:
	@mkdir -p $(dir $(RELEASE_CHECKSUMS))
	@cd $(RELEASE_ROOT) && python3 $(CURDIR)/checks/release_checksums.py write $(CURDIR)/$(RELEASE_CHECKSUMS) $(RELEASED_FILES)

# Each check of the pool on good and bad copies of the released layouts, which SPARES_TEST_RELEASE holds
SPARES_TEST_RELEASE ?= build
spare-checks-selftest:
	@SPARES_TEST_RELEASE=$(SPARES_TEST_RELEASE) tests/spares/run_bad_inputs.sh

# Patch checks of release 1.3 on good and bad copies of its netlists and DEF
.PHONY: patch-checks-selftest
patch-checks-selftest:
	@tests/patch/run_bad_inputs.sh
