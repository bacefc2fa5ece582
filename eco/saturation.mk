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
