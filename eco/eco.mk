# Release 1.1: STATUS fields 14 and 15 as an ECO on the released top layouts

# The released RTL, model and bench stay as they are. The patches apply to a copy, whose synthesized top is the
# reference for equivalence, and the ECO edits each revision's released top database.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(COMMON_RTL) $(PARTITION_RTL) $(TOP_RTL) $(wildcard model/*.py tb/*.sv tb/*.mk tb/macros/*.v \
                     tests/cases/* constraints/*.sdc)
ECO_SYNTH := $(ECO_DIR)/synth/polc_top/synth.v

# The equivalence reference is the released synthesized netlist with the same edits as the layouts. A plain
# synthesis of the patched RTL maps the covariance multipliers anew, which the equivalence check can't pair
# with the released ones, so that netlist serves only as the source of the new logic.
ECO_REFERENCE_DIR := $(ECO_DIR)/reference
ECO_REFERENCE := $(ECO_REFERENCE_DIR)/synth.v

.PHONY: eco-source eco-synth eco-reference

eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_SYNTH)
eco-reference: $(ECO_REFERENCE)

# Copy the release's sources, apply the patches and generate the vectors with the patched model
$(ECO_SOURCE)/patched: $(ECO_SOURCE_INPUTS)
	@echo "== patched sources in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb tests constraints $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(ECO_SOURCE) && $(MODEL_RUN) model/generate_vectors.py --output tests/cases $(sort $(wildcard tests/cases/*.py))
	@touch $@

# Synthesize the patched top
$(ECO_SYNTH): $(ECO_SOURCE)/patched $(SYNTH_SCRIPT)
	@echo "== synthesis of the patched polc_top"
	cd $(ECO_SOURCE) && $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) polc_top $(CURDIR)/$(ECO_DIR)/synth/polc_top $(THREADS)

# Apply the edits to the released synthesized netlist
$(ECO_REFERENCE_DIR)/eco_edits.tcl: $(ECO_SYNTH) $(TOP_SYNTH) eco/eco_edits.py
	@mkdir -p $(ECO_REFERENCE_DIR)
	python3 eco/eco_edits.py $(ECO_SYNTH) $(TOP_SYNTH) $(TOP_SYNTH) - $@ $(ECO_REFERENCE_DIR)/eco_edits.txt $(ECO_LEFS)

# Both revisions share it, so it links with the base's partition view whichever revision asks
$(ECO_REFERENCE): $(ECO_REFERENCE_DIR)/eco_edits.tcl eco/eco_synth.tcl $(TOP_SYNTH) $(BASE_PNR)/polc_partition/views/polc_partition.lef
	$(call run_step,eco/eco_synth.tcl,$(ECO_REFERENCE_DIR)/eco_reference.log,REVISION=base ECO_REFERENCE_DIR=$(ECO_REFERENCE_DIR) \
	    NETLIST=$(TOP_SYNTH))

# Edit each revision's released top
# The base builds into build/eco/pnr/polc_top and the strip revision into build/eco/pnr/strip/polc_top.
ECO_PNR := $(ECO_DIR)/pnr$(if $(filter base,$(REVISION)),,/$(REVISION))/polc_top
ECO_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS) \
            $(TOP_PARTITION_LEF)

.PHONY: eco-edits eco-top

eco-edits: $(ECO_PNR)/eco_edits.tcl
eco-top: $(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.gds

$(ECO_PNR)/eco_edits.tcl: $(ECO_SYNTH) $(TOP_SYNTH) $(TOP_PNR)/6_final.v $(TOP_PNR)/6_final.def eco/eco_edits.py
	@mkdir -p $(ECO_PNR)
	python3 eco/eco_edits.py $(ECO_SYNTH) $(TOP_SYNTH) $(TOP_PNR)/6_final.v $(TOP_PNR)/6_final.def $@ $(ECO_PNR)/eco_edits.txt \
	    $(ECO_LEFS)

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/eco_edits.tcl $(TOP_PNR)/6_final.odb eco/eco_top.tcl eco/settings.tcl $(TOP_STAGE)
	$(call top_step,eco/eco_top.tcl,$(ECO_PNR)/eco.log,ECO_PNR=$(ECO_PNR))

$(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef: $(ECO_PNR)/6_final.odb ;

# Merge the cells' and the partition's layouts into the ECO's GDS
$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.def $(PARTITION_PNR)/6_final.gds $(TOP_PARTITION_LEF) flow/top/merge_gds.py
	@echo "== flow/top/merge_gds.py, log in $(ECO_PNR)/6_final_gds.log"
	@$(PYTHON_EXE) flow/top/merge_gds.py $< $@ $(PARTITION_PNR)/6_final.gds $(TOP_MACRO_LEFS) $(TOP_PARTITION_LEF) \
	    > $(ECO_PNR)/6_final_gds.log 2>&1; status=$$?; cat $(ECO_PNR)/6_final_gds.log; exit $$status

# Sign off the ECO'd top of a revision, and run the own checks on it
ECO_SIGNOFF_OUT := build/signoff-top-eco1$(REVISION_SUFFIX)
ECO_CHECKS_DIR := build/checks-eco1$(REVISION_SUFFIX)

.PHONY: signoff-eco own-checks-eco

signoff-eco: signoff-partition $(ECO_SOURCE)/patched $(ECO_REFERENCE) $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds $(TOP_PNR)/6_final.def \
             $(PARTITION_PNR)/views/polc_partition.lef $(foreach corner,SS TT FF,$(PARTITION_PNR)/views/polc_partition_$(corner).lib)
	$(SIGNOFF) run signoff/polc_top$(REVISION_CONFIG)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

own-checks-eco:
	$(MAKE) --no-print-directory own-checks TOP_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    SCAN_TOP_NETLIST=$(ECO_PNR)/6_final.v REVISION_PINS_DEF=$(ECO_PNR)/6_final.def SCAN_BUILD=build/scan-eco1$(REVISION_SUFFIX)

# Pictures of both revisions' ECO'd tops, the ECO's cells in red
.PHONY: eco-pictures
eco-pictures:
	$(PYTHON_EXE) eco/picture.py build/eco/pnr/polc_top/6_final.def build/pnr/polc_top/6_final.def doc/images/polc_top_eco1.png \
	    $(filter-out %/polc_partition.lef,$(ECO_LEFS)) build/pnr/polc_partition/views/polc_partition.lef
	$(PYTHON_EXE) eco/picture.py build/eco/pnr/strip/polc_top/6_final.def build/pnr/strip/polc_top/6_final.def \
	    doc/images/polc_top-strip_eco1.png $(filter-out %/polc_partition.lef,$(ECO_LEFS)) \
	    build/pnr/strip/polc_partition/views/polc_partition.lef
