# Layout flow

# Floorplan revision
# The base builds into build/pnr. Another revision builds into a folder of its own below it, and its settings in
# flow/LEVEL/REVISION.tcl override the base's, for example make finish-partition REVISION=strip.
REVISION ?= base
BASE_PNR := build/pnr
ifeq ($(REVISION),base)
PNR_DIR := $(BASE_PNR)
REVISION_SUFFIX :=
else
PNR_DIR := $(BASE_PNR)/$(REVISION)
REVISION_SUFFIX := -$(REVISION)
PARTITION_REVISION_SETTINGS := flow/partition/$(REVISION).tcl
TOP_REVISION_SETTINGS := flow/top/$(REVISION).tcl
endif

# A later revision lays out the base's scan-inserted netlists, which the base's placement decides.
PARTITION_SYNTH := build/synth/polc_partition/synth.v
TOP_SYNTH := build/synth/polc_top/synth.v
BASE_PARTITION_SCAN := $(BASE_PNR)/polc_partition/scan/scan.v
BASE_TOP_SCAN := $(BASE_PNR)/polc_top/scan/scan.v
ifeq ($(REVISION),base)
PARTITION_NETLIST ?= $(PARTITION_SYNTH)
TOP_NETLIST ?= $(TOP_SYNTH)
else
PARTITION_NETLIST ?= $(BASE_PARTITION_SCAN)
TOP_NETLIST ?= $(BASE_TOP_SCAN)
endif
PARTITION_PNR := $(PNR_DIR)/polc_partition
TOP_PNR := $(PNR_DIR)/polc_top

FLOW_COMMON := flow/setup.tcl flow/checks.tcl
PARTITION_SETTINGS := flow/partition/settings.tcl $(PARTITION_REVISION_SETTINGS) constraints/polc_partition.func.sdc
TOP_SETTINGS := flow/top/settings.tcl $(TOP_REVISION_SETTINGS) constraints/polc_top.func.sdc

.PHONY: floorplan-check floorplan-check-partition floorplan-check-top pictures

# Run one step of the router, keeping its log and printing the flow's own lines
# $(1) script, $(2) log, then NAME=VALUE pairs for the environment
define run_step
	@mkdir -p $(dir $(2))
	@echo "== $(1), log in $(2)"
	@env THREADS=$(THREADS) REVISION=$(REVISION) $(3) $(PNR) -exit $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(floorplan|place|check|check_floorplan|worst slack|tns|Design area):? ' $(2); \
	if [ $$status -ne 0 ]; then tail -n 20 $(2); echo "== $(1) failed"; fi; \
	exit $$status
endef

include flow/partition/rules.mk
include flow/top/rules.mk

# Floorplan and scan targets on the placed layouts
floorplan-check: floorplan-check-partition floorplan-check-top

floorplan-check-partition: $(PARTITION_PNR)/2_place.def
	$(call run_step,flow/check_floorplan.tcl,$(PARTITION_PNR)/check_floorplan.log,LEVEL=polc_partition DEF=$<)

floorplan-check-top: $(TOP_PNR)/2_place.def
	$(call run_step,flow/check_floorplan.tcl,$(TOP_PNR)/check_floorplan.log,LEVEL=polc_top DEF=$<)

# Layout pictures for the documents
pictures: doc/images/polc_partition.png doc/images/polc_top.png

doc/images/%.png: build/pnr/%/2_place.def flow/pictures.tcl
	@mkdir -p doc/images
	env LEVEL=$* DEF=$< OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/pictures.tcl > build/pnr/$*/pictures.log 2>&1
	@echo "== wrote $@"
