# Release 1.3: STATUS field 14 saturates, as a metal-only change on release 1.2's spared tops

# The patches apply to a copy of the sources after release 1.1's. The copy holds the design, bench and model that
# the release 1.3 configurations name.
SATURATION_DIR := build/eco2
SATURATION_SOURCE := $(SATURATION_DIR)/source
SATURATION_PATCHES := $(sort $(wildcard eco/saturation/*.patch))
SATURATION_SOURCE_INPUTS := $(ECO_SOURCE_INPUTS) $(SATURATION_PATCHES)

.PHONY: saturation-source

saturation-source: $(SATURATION_SOURCE)/patched

# Copy the release's sources, apply both releases' patches and generate the vectors with the patched model
$(SATURATION_SOURCE)/patched: $(SATURATION_SOURCE_INPUTS)
	@echo "== patched sources in $(SATURATION_SOURCE)"
	@rm -rf $(SATURATION_SOURCE) && mkdir -p $(SATURATION_SOURCE)
	@cp -r rtl model tb tests constraints $(SATURATION_SOURCE)/
	@for patch in $(ECO_PATCHES) $(SATURATION_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(SATURATION_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(SATURATION_SOURCE) && $(MODEL_RUN) model/generate_vectors.py --output tests/cases $(sort $(wildcard tests/cases/*.py))
	@touch $@

# The patched top of a revision
# The change takes spares of release 1.2's pool at the top and rewires them. The base builds into build/eco2/pnr and
# the strip revision into build/eco2/pnr/strip; both read their release 1.2 top and spared partition.
SATURATION_PNR := $(SATURATION_DIR)/pnr$(if $(filter base,$(REVISION)),,/$(REVISION))/polc_top
SATURATION_SETTINGS := eco/saturation/settings.tcl eco/saturation/patch.txt
SATURATION_TOP_LAYER = $(shell sed -n 's/^set saturation_max_layer //p' eco/saturation/settings.tcl)
saturation_env = SATURATION_START=$(SPARES_TOP) SATURATION_PARTITION_DIR=$(SPARES_PARTITION) SATURATION_DIR=$(SATURATION_PNR)

.PHONY: saturation-top

saturation-top: $(SATURATION_PNR)/6_final.odb $(SATURATION_PNR)/6_final.gds

# Connect the spares, and clear the changed nets' wires
# The step writes the list of changed nets before the database, so its files are one group of targets.
$(SATURATION_PNR)/edited.odb $(SATURATION_PNR)/edited.def $(SATURATION_PNR)/changed_nets.txt &: $(SPARES_TOP)/6_final.odb \
        $(SPARES_TOP)/6_final.spef $(SPARES_PARTITION_VIEWS) eco/saturation/edit.tcl $(SATURATION_SETTINGS) $(TOP_STAGE)
	$(call top_step,eco/saturation/edit.tcl,$(SATURATION_PNR)/edit.log,$(saturation_env))

# Route the changed nets with every other net held
$(SATURATION_PNR)/routed.def: $(SATURATION_PNR)/edited.def $(SATURATION_PNR)/changed_nets.txt eco/saturation/route.tcl \
                              $(SATURATION_SETTINGS)
	$(call top_step,eco/saturation/route.tcl,$(SATURATION_PNR)/route.log,$(saturation_env))

$(SATURATION_PNR)/changed_wires.tcl: $(SATURATION_PNR)/routed.def eco/saturation/wires.py
	python3 eco/saturation/wires.py encode $< $(SATURATION_PNR)/changed_nets.txt $(SATURATION_TOP_LAYER) $@

# Wire the changed nets into the edited database, and check the patched DEF against release 1.2's
$(SATURATION_PNR)/6_final.odb: $(SATURATION_PNR)/edited.odb $(SATURATION_PNR)/changed_wires.tcl eco/saturation/finish.tcl \
                               eco/saturation/wires.py $(TOP_STAGE)
	$(call top_step,eco/saturation/finish.tcl,$(SATURATION_PNR)/finish.log,$(saturation_env))
	python3 eco/saturation/wires.py check $(SPARES_TOP)/6_final.def $(SATURATION_PNR)/routed.def $(SATURATION_PNR)/6_final.def \
	    $(SATURATION_PNR)/changed_nets.txt

$(SATURATION_PNR)/6_final.def $(SATURATION_PNR)/6_final.v $(SATURATION_PNR)/6_final.spef: $(SATURATION_PNR)/6_final.odb ;

# Merge the cells' and the spared partition's layouts
$(SATURATION_PNR)/6_final.gds: $(SATURATION_PNR)/6_final.def $(SPARES_PARTITION)/6_final.gds $(SPARES_PARTITION)/views/polc_partition.lef \
                               flow/top/merge_gds.py
	@echo "== flow/top/merge_gds.py, log in $(SATURATION_PNR)/6_final_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py $< $@ $(SPARES_PARTITION)/6_final.gds $(TOP_MACRO_LEFS) \
	    $(SPARES_PARTITION)/views/polc_partition.lef > $(SATURATION_PNR)/6_final_gds.log 2>&1; status=$$?; \
	cat $(SATURATION_PNR)/6_final_gds.log; exit $$status

# Equivalence reference: release 1.1's with the same patch
SATURATION_REFERENCE := $(SATURATION_DIR)/reference/synth.v

.PHONY: saturation-reference
saturation-reference: $(SATURATION_REFERENCE)

$(SATURATION_REFERENCE): $(ECO_REFERENCE) eco/saturation/reference.py $(SATURATION_SETTINGS)
	@mkdir -p $(dir $@)
	python3 eco/saturation/reference.py $(ECO_REFERENCE) eco/saturation/patch.txt $(SPARES_TOP)/6_final.v $@

# Sign off the patched top of a revision, after its spared partition's run
SATURATION_SIGNOFF_OUT := build/signoff-top$(REVISION_SUFFIX)-eco2
SATURATION_CHECKS_DIR := build/checks-eco2$(REVISION_SUFFIX)

.PHONY: signoff-saturation own-checks-saturation saturation-revision

signoff-saturation: signoff-spares-partition $(SATURATION_SOURCE)/patched $(SATURATION_REFERENCE) $(SATURATION_PNR)/6_final.def \
                    $(SATURATION_PNR)/6_final.gds $(SPARES_TOP)/6_final.def $(SPARES_PARTITION_VIEWS)
	@python3 spares/level_run.py $(SPARES_PARTITION)/6_final.gds $(SPARES_PARTITION_OUT)/report.json
	$(SIGNOFF) run signoff/polc_top$(REVISION_CONFIG)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SATURATION_SIGNOFF_OUT)

# Own checks on the patched top of a revision, with the spared partition's
# The remaining pool's reach is measured at the top, the taken spares counted as logic.
SATURATION_TAKEN = $(shell awk '$$1 == "spare" {print "spare_" $$2 "_" $$3}' eco/saturation/patch.txt)

own-checks-saturation:
	@failed=0; \
	$(MAKE) --no-print-directory own-checks PARTITION_SIGNOFF_OUT=$(SPARES_PARTITION_OUT) TOP_SIGNOFF_OUT=$(SATURATION_SIGNOFF_OUT) \
	    CHECKS_DIR=$(SATURATION_CHECKS_DIR) SCAN_PARTITION_NETLIST=$(SPARES_PARTITION)/6_final.v \
	    SCAN_TOP_NETLIST=$(SATURATION_PNR)/6_final.v REVISION_PINS_DEF=$(SATURATION_PNR)/6_final.def \
	    SCAN_BUILD=build/scan-eco2$(REVISION_SUFFIX) || failed=1; \
	$(MAKE) --no-print-directory spare-reach SPARE_LEVEL=polc_top SPARES_REACH_DEF=$(SATURATION_PNR)/6_final.def \
	    CHECKS_DIR=$(SATURATION_CHECKS_DIR) $(SPARE_REACH_TOP) SPARE_REACH_TAKEN='$(SATURATION_TAKEN)' || failed=1; \
	test $$failed -eq 0

# Both revisions take the same patch, connection by connection, and keep alike pools
.PHONY: saturation-compare
saturation-compare:
	@echo "== checks/patch_compare.py on both revisions' patched tops"
	@timeout $(CHECKS_TIMEOUT) python3 checks/patch_compare.py eco/saturation/patch.txt \
	    base=build/spares/pnr/polc_top/6_final.v,$(SATURATION_DIR)/pnr/polc_top/6_final.v \
	    strip=build/spares/pnr/strip/polc_top/6_final.v,$(SATURATION_DIR)/pnr/strip/polc_top/6_final.v
	@$(MAKE) --no-print-directory spare-compare SPARE_LEVEL=polc_top SPARE_COMPARE_BASE=$(SATURATION_DIR)/pnr/polc_top/6_final.v \
	    SPARE_COMPARE_STRIP=$(SATURATION_DIR)/pnr/strip/polc_top/6_final.v SPARE_COMPARE_PATCH=eco/saturation/patch.txt

# Release 1.3 of a revision
saturation-revision: signoff-saturation
	$(MAKE) --no-print-directory own-checks-saturation

# Trace of the counter's worst setup path, release 1.2's top against the patched top
# Each top is timed at SS alone on its own SPEF; the comparison splits the slack's change into the clock side and
# each stage's cell and wire, with each net's effective load and its coupling to the changed nets.
SATURATION_TRACE := $(SATURATION_DIR)/trace$(REVISION_SUFFIX)
saturation_trace_env = SATURATION_PARTITION_DIR=$(SPARES_PARTITION) TRACE_DB=$(1)/6_final.odb TRACE_SPEF=$(1)/6_final.spef \
    TRACE_OUT=$(SATURATION_TRACE)/$(2).txt

.PHONY: saturation-trace
saturation-trace: $(SATURATION_PNR)/6_final.odb $(SPARES_TOP)/6_final.odb $(SPARES_PARTITION_VIEWS)
	$(call top_step,eco/saturation/trace.tcl,$(SATURATION_TRACE)/released.log,$(call saturation_trace_env,$(SPARES_TOP),released))
	$(call top_step,eco/saturation/trace.tcl,$(SATURATION_TRACE)/patched.log,$(call saturation_trace_env,$(SATURATION_PNR),patched))
	@python3 eco/saturation/trace.py $(SATURATION_TRACE)/released.txt $(SATURATION_TRACE)/patched.txt $(SPARES_TOP)/6_final.spef \
	    $(SATURATION_PNR)/6_final.spef $(SATURATION_PNR)/changed_nets.txt > $(SATURATION_TRACE)/trace.txt; status=$$?; \
	cat $(SATURATION_TRACE)/trace.txt; exit $$status

# Pictures of both revisions' patched tops around the counter
SATURATION_PICTURE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: saturation-pictures
saturation-pictures:
	$(PYTHON_EXE) eco/saturation/picture.py $(SATURATION_DIR)/pnr/polc_top/6_final.def $(SATURATION_DIR)/pnr/polc_top/changed_nets.txt \
	    eco/saturation/patch.txt doc/images/polc_top_eco2.png polc_top $(SATURATION_PICTURE_LEFS)
	$(PYTHON_EXE) eco/saturation/picture.py $(SATURATION_DIR)/pnr/strip/polc_top/6_final.def \
	    $(SATURATION_DIR)/pnr/strip/polc_top/changed_nets.txt eco/saturation/patch.txt doc/images/polc_top-strip_eco2.png polc_top \
	    $(SATURATION_PICTURE_LEFS)
