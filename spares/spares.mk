# Release 1.2: a spare-cell pool in both levels of both revisions

# The pool is an ECO on the released layouts: release 1.0's partition and release 1.1's ECO'd top, which reads
# the spared partition. The base builds into build/spares/pnr and the strip revision into build/spares/pnr/strip.
SPARES_PNR := build/spares/pnr$(if $(filter base,$(REVISION)),,/$(REVISION))
SPARES_PARTITION := $(SPARES_PNR)/polc_partition
SPARES_TOP := $(SPARES_PNR)/polc_top
SPARES_SCRIPTS := spares/spares.tcl spares/settings.tcl
SPARES_PARTITION_VIEWS := $(SPARES_PARTITION)/views/polc_partition.lef \
                          $(foreach corner,$(PARTITION_CORNERS),$(SPARES_PARTITION)/views/polc_partition_$(corner).lib)

.PHONY: spares-partition spares-top spares-layouts

spares-partition: $(SPARES_PARTITION)/6_final.odb $(SPARES_PARTITION)/6_final.gds $(SPARES_PARTITION_VIEWS)
spares-top: $(SPARES_TOP)/6_final.odb $(SPARES_TOP)/6_final.gds
spares-layouts: spares-partition spares-top

# Add the pool to the revision's released partition
$(SPARES_PARTITION)/6_final.odb: $(PARTITION_PNR)/6_final.odb $(PARTITION_PNR)/6_final.spef $(SPARES_SCRIPTS) $(PARTITION_STAGE)
	$(call top_step,spares/spares.tcl,$(SPARES_PARTITION)/spares.log,SPARES_LEVEL=partition SPARES_START=$(PARTITION_PNR) \
	    SPARES_DIR=$(SPARES_PARTITION))

$(SPARES_PARTITION)/6_final.def $(SPARES_PARTITION)/6_final.v $(SPARES_PARTITION)/6_final.spef: $(SPARES_PARTITION)/6_final.odb ;

$(SPARES_PARTITION)/6_final.gds: $(SPARES_PARTITION)/6_final.def flow/partition/merge_gds.py
	@echo "== flow/partition/merge_gds.py, log in $(SPARES_PARTITION)/6_final_gds.log"
	@$(PYTHON_EXE) flow/partition/merge_gds.py $< $@ $(PARTITION_MACRO_LEFS) > $(SPARES_PARTITION)/6_final_gds.log 2>&1; status=$$?; \
	cat $(SPARES_PARTITION)/6_final_gds.log; exit $$status

# Write the spared partition's abstract and timing views, each in a session of its own
# Its abstract must equal the released one, which the top's floorplan and frozen pins rest on.
$(SPARES_PARTITION)/views/polc_partition.lef: $(SPARES_PARTITION)/6_final.odb spares/views.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call top_step,spares/views.tcl,$(SPARES_PARTITION)/views/abstract.log,VIEW=abstract SPARES_DIR=$(SPARES_PARTITION))
	@if cmp -s $@ $(PARTITION_PNR)/views/polc_partition.lef; then \
	    echo "views: $@ equals the released abstract"; \
	else \
	    diff $(PARTITION_PNR)/views/polc_partition.lef $@ | head -20; echo "views: $@ differs from the released abstract"; exit 1; \
	fi

$(SPARES_PARTITION)/views/polc_partition_%.lib: $(SPARES_PARTITION)/6_final.odb $(SPARES_PARTITION)/6_final.spef spares/views.tcl \
                                                $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call top_step,spares/views.tcl,$(SPARES_PARTITION)/views/views_$*.log,VIEW=$* SPARES_DIR=$(SPARES_PARTITION))

# Add the pool to the revision's ECO'd top, which reads the spared partition's views
$(SPARES_TOP)/6_final.odb: $(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.spef $(SPARES_PARTITION_VIEWS) $(SPARES_SCRIPTS) $(TOP_STAGE)
	$(call top_step,spares/spares.tcl,$(SPARES_TOP)/spares.log,SPARES_LEVEL=top SPARES_START=$(ECO_PNR) SPARES_DIR=$(SPARES_TOP) \
	    SPARES_PARTITION_DIR=$(SPARES_PARTITION))

$(SPARES_TOP)/6_final.def $(SPARES_TOP)/6_final.v $(SPARES_TOP)/6_final.spef: $(SPARES_TOP)/6_final.odb ;

$(SPARES_TOP)/6_final.gds: $(SPARES_TOP)/6_final.def $(SPARES_PARTITION)/6_final.gds $(SPARES_PARTITION)/views/polc_partition.lef \
                           flow/top/merge_gds.py
	@echo "== flow/top/merge_gds.py, log in $(SPARES_TOP)/6_final_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py $< $@ $(SPARES_PARTITION)/6_final.gds $(TOP_MACRO_LEFS) \
	    $(SPARES_PARTITION)/views/polc_partition.lef > $(SPARES_TOP)/6_final_gds.log 2>&1; status=$$?; \
	cat $(SPARES_TOP)/6_final_gds.log; exit $$status

# Sign off the spared layouts of a revision
# The top's run reads the partition's GDS and its sign-off report, so it refuses a partition GDS written after the
# partition's own run, or a run that did not pass.
SPARES_PARTITION_OUT := build/signoff-partition$(REVISION_SUFFIX)-spares
SPARES_TOP_OUT := build/signoff-top$(REVISION_SUFFIX)-spares
SPARES_CHECKS_DIR := build/checks-spares$(REVISION_SUFFIX)

.PHONY: signoff-spares-partition signoff-spares-top signoff-spares own-checks-spares spares-revision

signoff-spares-partition: build/synth/polc_partition/synth.v $(SPARES_PARTITION)/6_final.def $(SPARES_PARTITION)/6_final.gds \
                          $(PARTITION_PNR)/6_final.def
	$(SIGNOFF) run signoff/polc_partition$(REVISION_CONFIG)_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARES_PARTITION_OUT)

signoff-spares-top: signoff-spares-partition $(ECO_SOURCE)/patched $(ECO_REFERENCE) $(SPARES_TOP)/6_final.def $(SPARES_TOP)/6_final.gds \
                    $(ECO_PNR)/6_final.def $(SPARES_PARTITION_VIEWS)
	@python3 spares/level_run.py $(SPARES_PARTITION)/6_final.gds $(SPARES_PARTITION_OUT)/report.json
	$(SIGNOFF) run signoff/polc_top$(REVISION_CONFIG)_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARES_TOP_OUT)

signoff-spares: signoff-spares-top

# Own checks on the spared designs of a revision
# The specification's section on the spare-cell pool gives the reach limits. The top's port buffers at the die's
# edges are left out of its reach, since no spare fits beside them.
SPARE_REACH_PARTITION := SPARE_REACH_GENERAL_P95=25 SPARE_REACH_GENERAL_MAX=60 SPARE_REACH_ARITHMETIC_P95=15 \
                         SPARE_REACH_ARITHMETIC_MAX=30
SPARE_REACH_TOP := SPARE_REACH_GENERAL_P95=25 SPARE_REACH_GENERAL_MAX=80 SPARE_REACH_ARITHMETIC_P95=15 \
                   SPARE_REACH_ARITHMETIC_MAX=30 SPARE_REACH_SKIP='*_port_buffer'

own-checks-spares:
	@failed=0; \
	$(MAKE) --no-print-directory own-checks PARTITION_SIGNOFF_OUT=$(SPARES_PARTITION_OUT) TOP_SIGNOFF_OUT=$(SPARES_TOP_OUT) \
	    CHECKS_DIR=$(SPARES_CHECKS_DIR) SCAN_PARTITION_NETLIST=$(SPARES_PARTITION)/6_final.v SCAN_TOP_NETLIST=$(SPARES_TOP)/6_final.v \
	    REVISION_PINS_DEF=$(SPARES_TOP)/6_final.def SCAN_BUILD=build/scan-spares$(REVISION_SUFFIX) || failed=1; \
	$(MAKE) --no-print-directory spare-reach SPARE_LEVEL=polc_partition SPARES_REACH_DEF=$(SPARES_PARTITION)/6_final.def \
	    CHECKS_DIR=$(SPARES_CHECKS_DIR) $(SPARE_REACH_PARTITION) || failed=1; \
	$(MAKE) --no-print-directory spare-reach SPARE_LEVEL=polc_top SPARES_REACH_DEF=$(SPARES_TOP)/6_final.def \
	    CHECKS_DIR=$(SPARES_CHECKS_DIR) $(SPARE_REACH_TOP) || failed=1; \
	test $$failed -eq 0

# Both revisions' spared netlists, one level at a time
.PHONY: spare-compare-levels
spare-compare-levels:
	@failed=0; \
	$(MAKE) --no-print-directory spare-compare SPARE_LEVEL=polc_partition || failed=1; \
	$(MAKE) --no-print-directory spare-compare SPARE_LEVEL=polc_top || failed=1; \
	test $$failed -eq 0

# Release 1.2 of a revision
spares-revision: signoff-spares
	$(MAKE) --no-print-directory own-checks-spares

# Pictures of the four spared layouts, the pool in green
SPARES_PICTURE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(PARTITION_MACRO_LEFS) $(TOP_MACRO_LEFS) build/spares/pnr/polc_partition/views/polc_partition.lef

.PHONY: spares-pictures
spares-pictures:
	$(PYTHON_EXE) spares/picture.py build/spares/pnr/polc_partition/6_final.def doc/images/polc_partition_spares.png polc_partition \
	    $(SPARES_PICTURE_LEFS)
	$(PYTHON_EXE) spares/picture.py build/spares/pnr/strip/polc_partition/6_final.def doc/images/polc_partition-strip_spares.png \
	    polc_partition $(SPARES_PICTURE_LEFS)
	$(PYTHON_EXE) spares/picture.py build/spares/pnr/polc_top/6_final.def doc/images/polc_top_spares.png polc_top $(SPARES_PICTURE_LEFS)
	$(PYTHON_EXE) spares/picture.py build/spares/pnr/strip/polc_top/6_final.def doc/images/polc_top-strip_spares.png polc_top \
	    $(SPARES_PICTURE_LEFS)
