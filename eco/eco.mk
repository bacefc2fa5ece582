# Release 1.1: STATUS fields 14 and 15 as an ECO on the released top layouts

# The released RTL, model and bench stay as they are. The patches apply to a copy, whose synthesized top is the
# reference for equivalence, and the ECO edits each revision's released top database.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(COMMON_RTL) $(PARTITION_RTL) $(TOP_RTL) $(wildcard model/*.py tb/*.sv tb/*.mk tb/macros/*.v \
                     tests/cases/* constraints/*.sdc)
ECO_SYNTH := $(ECO_DIR)/synth/polc_top/synth.v

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_SYNTH)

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
