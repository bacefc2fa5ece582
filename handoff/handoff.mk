# Hand-off views

# A plain make handoff builds every revision, and make handoff REVISION=NAME one.
ifeq ($(origin REVISION),file)
HANDOFF_REVISIONS := base strip
else
HANDOFF_REVISIONS := $(REVISION)
endif

# Release 1.3 hands off the patched top with release 1.2's spared partition. HANDOFF_RELEASE=1.2 hands off both
# spared levels, HANDOFF_RELEASE=1.1 the ECO'd top with the released partition, and HANDOFF_RELEASE=1.0 the
# released top.
HANDOFF_RELEASE ?= 1.3
HANDOFF_PARTITION_PNR := $(PARTITION_PNR)
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_TOP_PNR := $(TOP_PNR)
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_TOP_PNR := $(ECO_PNR)
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_TOP_PNR := $(SPARES_TOP)
HANDOFF_PARTITION_PNR := $(SPARES_PARTITION)
else
HANDOFF_TOP_PNR := $(SATURATION_PNR)
HANDOFF_PARTITION_PNR := $(SPARES_PARTITION)
endif
HANDOFF_DIR := build/handoff/release-$(HANDOFF_RELEASE)/$(REVISION)
HANDOFF_WORK := build/handoff/work/release-$(HANDOFF_RELEASE)/$(REVISION)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The top's model must give every port's slack and each clock's earliest and latest register within this of
# flat timing.
HANDOFF_TOLERANCE_PS := 5

# The raw resets are bounded by a maximum delay that ignores clock latency, which no check arc of a model carries.
HANDOFF_UNCOMPARED_PORTS := rst_core_n rst_link_n

HANDOFF_LEVELS := polc_partition polc_top
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/polc_top_$(corner).lib)
HANDOFF_PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/polc_partition_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/polc_top_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/lef/$(level).lef \
                     $(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/netlist/$(level)_pg.v \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
                 $(HANDOFF_TOP_LIBS) $(HANDOFF_PARTITION_LIBS) $(HANDOFF_SDCS)
ifneq ($(filter 1.2 1.3,$(HANDOFF_RELEASE)),)
HANDOFF_FILES += $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/spares/$(level)_spares.tsv)
endif
ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_FILES += $(HANDOFF_DIR)/eco/polc_top_masks.tsv
HANDOFF_TAKEN := --patch eco/saturation/patch.txt
endif
HANDOFF_COMPARISONS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare/$(corner).log)

.PHONY: handoff handoff-revision

handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
	    echo "== handoff of the $$revision revision"; \
	    $(MAKE) --no-print-directory handoff-revision REVISION=$$revision || exit 1; \
	done

handoff-revision: $(HANDOFF_DIR)/manifest.txt

# Run one session of the router, keeping its log and printing its progress
# $(1) script, $(2) log, $(3) NAME=VALUE pairs for the environment
define handoff_step
	@mkdir -p $(dir $(2))
	@echo "== $(1), log in $(2)"
	@env THREADS=$(THREADS) REVISION=$(REVISION) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    CORNERS="$(HANDOFF_CORNERS)" $(3) $(PNR) -exit $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^[a-z_]+: ' $(2); \
	if [ $$status -ne 0 ]; then grep -E '^Error' $(2) || tail -n 20 $(2); echo "== $(1) failed"; fi; \
	exit $$status
endef

define handoff_copy
	@mkdir -p $(@D)
	@cp $< $@
	@echo "== copied $< to $@"
endef

# Flat design of both levels' hand-off netlists and parasitics at one corner
handoff_flat = FLAT_PARTITION_NETLIST=$(HANDOFF_DIR)/netlist/polc_partition.v FLAT_TOP_NETLIST=$(HANDOFF_DIR)/netlist/polc_top.v \
               FLAT_PARTITION_SPEF=$(HANDOFF_DIR)/spef/polc_partition_$(1).spef FLAT_TOP_SPEF=$(HANDOFF_DIR)/spef/polc_top_$(1).spef

# Layouts and the partition's own views
$(HANDOFF_DIR)/gds/polc_partition.gds: $(HANDOFF_PARTITION_PNR)/6_final.gds
	$(handoff_copy)

$(HANDOFF_DIR)/gds/polc_top.gds: $(HANDOFF_TOP_PNR)/6_final.gds
	$(handoff_copy)

$(HANDOFF_DIR)/lef/polc_partition.lef: $(HANDOFF_PARTITION_PNR)/views/polc_partition.lef
	$(handoff_copy)

$(HANDOFF_PARTITION_LIBS): $(HANDOFF_DIR)/lib/polc_partition_%.lib: $(HANDOFF_PARTITION_PNR)/views/polc_partition_%.lib
	$(handoff_copy)

# Spare cells of each level, for the next change
$(HANDOFF_DIR)/spares/polc_partition_spares.tsv: $(HANDOFF_PARTITION_PNR)/6_final.def handoff/spare_list.py
	@mkdir -p $(@D)
	python3 handoff/spare_list.py $< $@

$(HANDOFF_DIR)/spares/polc_top_spares.tsv: $(HANDOFF_TOP_PNR)/6_final.def handoff/spare_list.py
	@mkdir -p $(@D)
	python3 handoff/spare_list.py $< $@ $(HANDOFF_TAKEN)

# Masks that release 1.3's patch changes at the top
$(HANDOFF_DIR)/eco/polc_top_masks.tsv: $(HANDOFF_TOP_PNR)/6_final.def $(SPARES_TOP)/6_final.def eco/saturation/wires.py
	@mkdir -p $(@D)
	python3 eco/saturation/wires.py masks $(SPARES_TOP)/6_final.def $< $(HANDOFF_TOP_PNR)/changed_nets.txt $@

# Netlists and parasitics of each level, and the top's abstract
$(HANDOFF_DIR)/netlist/polc_partition.v: $(HANDOFF_PARTITION_PNR)/6_final.odb handoff/level.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call handoff_step,handoff/level.tcl,$(HANDOFF_WORK)/logs/polc_partition.log,LEVEL=polc_partition \
	    LEVEL_DIR=$(HANDOFF_PARTITION_PNR))

$(HANDOFF_DIR)/netlist/polc_partition_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/polc_partition_$(corner).spef): \
    $(HANDOFF_DIR)/netlist/polc_partition.v ;

$(HANDOFF_DIR)/netlist/polc_top.v: $(HANDOFF_TOP_PNR)/6_final.odb $(TOP_PARTITION_LEF) handoff/level.tcl $(TOP_SETTINGS) $(FLOW_COMMON)
	$(call handoff_step,handoff/level.tcl,$(HANDOFF_WORK)/logs/polc_top.log,LEVEL=polc_top LEVEL_DIR=$(HANDOFF_TOP_PNR))

$(HANDOFF_DIR)/netlist/polc_top_pg.v $(HANDOFF_DIR)/lef/polc_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/polc_top_$(corner).spef): $(HANDOFF_DIR)/netlist/polc_top.v ;

# The top's timing model and port budgets, from the flat design at each corner, one session each
$(HANDOFF_SDCS): $(HANDOFF_DIR)/sdc/polc_top_%.sdc: $(HANDOFF_DIR)/netlist/polc_partition.v $(HANDOFF_DIR)/netlist/polc_top.v \
                 handoff/top_views.tcl checks/flat_design.tcl flow/setup.tcl constraints/polc_top.func.sdc \
                 constraints/polc_top.shift.sdc
	$(call handoff_step,handoff/top_views.tcl,$(HANDOFF_WORK)/logs/top_views_$*.log,MODE=$(firstword $(subst _, ,$*)) \
	    CORNER=$(lastword $(subst _, ,$*)) $(call handoff_flat,$(lastword $(subst _, ,$*))))

$(HANDOFF_TOP_LIBS): $(HANDOFF_DIR)/lib/polc_top_%.lib: $(HANDOFF_DIR)/sdc/polc_top_func_%.sdc ;

# Compare the top's model with flat timing at each corner
$(HANDOFF_WORK)/compare/flat_%.tsv: $(HANDOFF_DIR)/sdc/polc_top_func_%.sdc checks/view_ports.tcl checks/flat_design.tcl flow/setup.tcl
	$(call handoff_step,checks/view_ports.tcl,$(HANDOFF_WORK)/logs/flat_ports_$*.log,SIDE=flat CORNER=$* \
	    CHECK_DIR=$(HANDOFF_WORK)/compare TABLE=$@ SDC=$< $(call handoff_flat,$*))

$(HANDOFF_WORK)/compare/model_%.tsv: $(HANDOFF_DIR)/lib/polc_top_%.lib $(HANDOFF_DIR)/sdc/polc_top_func_%.sdc checks/view_ports.tcl
	$(call handoff_step,checks/view_ports.tcl,$(HANDOFF_WORK)/logs/model_ports_$*.log,SIDE=model CORNER=$* \
	    CHECK_DIR=$(HANDOFF_WORK)/compare TABLE=$@ LIBERTY=$< SDC=$(HANDOFF_DIR)/sdc/polc_top_func_$*.sdc \
	    NETLIST=$(HANDOFF_DIR)/netlist/polc_top.v)

$(HANDOFF_COMPARISONS): $(HANDOFF_WORK)/compare/%.log: $(HANDOFF_WORK)/compare/flat_%.tsv $(HANDOFF_WORK)/compare/model_%.tsv \
                        $(HANDOFF_DIR)/lib/polc_top_%.lib checks/compare_views.py
	@echo "== checks/compare_views.py at $*, log in $@"
	@python3 checks/compare_views.py --label "$(REVISION) $*" --flat $(word 1,$^) --model $(word 2,$^) --liberty $(word 3,$^) \
	    --constraints constraints/polc_top.func.sdc --tolerance $(HANDOFF_TOLERANCE_PS) \
	    --uncompared $(HANDOFF_UNCOMPARED_PORTS) > $@.part; status=$$?; cat $@.part; \
	if [ $$status -eq 0 ]; then mv $@.part $@; fi; exit $$status

# Manifest, once every view agrees with flat timing
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_COMPARISONS) handoff/manifest.py
	@echo "== handoff/manifest.py, $(words $(HANDOFF_FILES)) files"
	@python3 handoff/manifest.py --revision $(REVISION) --release $(HANDOFF_RELEASE) --out $@ $(HANDOFF_FILES) | tail -n 2

# Clock insertion delay and skew across the hierarchy on the hand-off's files
# This stands in for make clock-tree where no sign-off run has written its own netlists and parasitics.
.PHONY: handoff-clock-tree
handoff-clock-tree: $(HANDOFF_DIR)/netlist/polc_partition.v $(HANDOFF_DIR)/netlist/polc_top.v
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call check_session,clock_tree,checks/clock_tree.tcl,$(HANDOFF_WORK)/clock_tree/$$corner.log,CORNER=$$corner \
	        MAX_INSERTION_PS=$(MAX_INSERTION_PS) MAX_SKEW_PS=$(MAX_SKEW_PS) $(call handoff_flat,$$corner)); \
	done; \
	test $$failed -eq 0
