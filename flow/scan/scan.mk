# Scan insertion and shift simulation

YOSYS ?= yosys
SCAN_BUILD := build/scan$(REVISION_SUFFIX)

# Scan-inserted netlists and chain reports of the layout flow
# A later revision keeps the base's chains.
SCAN_PARTITION_NETLIST ?= $(PARTITION_PNR)/6_final.v
SCAN_PARTITION_CHAINS ?= $(BASE_PNR)/polc_partition/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP_PNR)/6_final.v
SCAN_TOP_CHAINS ?= $(BASE_PNR)/polc_top/scan_chains.txt

# Floorplans for scan insertion outside the flow
SCAN_PARTITION_FLOORPLAN ?= $(PARTITION_PNR)/1_floorplan.def
SCAN_TOP_FLOORPLAN ?= $(TOP_PNR)/1_floorplan.def
SCAN_PARTITION_LEF ?= $(PARTITION_PNR)/views/polc_partition.lef

SCAN_SHIFT := env SIM_RUN=$(SIM_RUN) YOSYS=$(YOSYS) tclsh tests/scan/scan_shift.tcl
SCAN_INSERT := flow/scan/scan_insert.tcl flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl

.PHONY: scan-check-partition scan-check-top scan-insert-partition scan-insert-top scan-netlist-partition scan-netlist-top

# Shift a pattern through every chain
scan-check-partition: $(SCAN_PARTITION_NETLIST) tests/scan/scan_shift.tcl tests/scan/scan_shift_tb.v tests/scan/scan_cells.v
	@echo "== scan shift of $(SCAN_PARTITION_NETLIST)"
	$(SCAN_SHIFT) $(SCAN_BUILD)/shift/polc_partition $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS)

scan-check-top: $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) tests/scan/scan_shift.tcl tests/scan/scan_shift_tb.v tests/scan/scan_cells.v
	@echo "== scan shift of $(SCAN_TOP_NETLIST) with $(SCAN_PARTITION_NETLIST)"
	$(SCAN_SHIFT) $(SCAN_BUILD)/shift/polc_top $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	    $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS)

# Swap, place and stitch a floorplan outside the flow
scan-insert-partition: $(SCAN_PARTITION_FLOORPLAN) $(SCAN_INSERT)
	@echo "== scan insertion on $(SCAN_PARTITION_FLOORPLAN), log in $(SCAN_BUILD)/polc_partition/scan.log"
	@mkdir -p $(SCAN_BUILD)/polc_partition
	@env THREADS=$(THREADS) SCAN_LEVEL=partition SCAN_DIR=$(SCAN_BUILD)/polc_partition \
	    SCAN_FLOORPLAN=$(SCAN_PARTITION_FLOORPLAN) $(PNR) -exit flow/scan/scan_insert.tcl \
	    > $(SCAN_BUILD)/polc_partition/scan.log 2>&1; status=$$?; \
	grep -E '^scan' $(SCAN_BUILD)/polc_partition/scan.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(SCAN_BUILD)/polc_partition/scan.log; fi; \
	exit $$status

scan-insert-top: $(SCAN_TOP_FLOORPLAN) $(SCAN_PARTITION_LEF) $(SCAN_INSERT)
	@echo "== scan insertion on $(SCAN_TOP_FLOORPLAN), log in $(SCAN_BUILD)/polc_top/scan.log"
	@mkdir -p $(SCAN_BUILD)/polc_top
	@env THREADS=$(THREADS) SCAN_LEVEL=top SCAN_DIR=$(SCAN_BUILD)/polc_top SCAN_PARTITION_LEF=$(SCAN_PARTITION_LEF) \
	    SCAN_FLOORPLAN=$(SCAN_TOP_FLOORPLAN) $(PNR) -exit flow/scan/scan_insert.tcl \
	    > $(SCAN_BUILD)/polc_top/scan.log 2>&1; status=$$?; \
	grep -E '^scan' $(SCAN_BUILD)/polc_top/scan.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(SCAN_BUILD)/polc_top/scan.log; fi; \
	exit $$status

# Write the base's scan-inserted netlists
# Swap and stitch run on the synthesized netlist alone, so the file leaves out every placement repair, and a later
# revision lays it out as it stands.
# $(1) level, $(2) synthesized netlist, $(3) layout folder
define scan_netlist
	@mkdir -p $(3)/scan
	@echo "== flow/scan/scan_netlist.tcl, log in $(3)/scan/scan.log"
	@env THREADS=$(THREADS) REVISION=base SCAN_LEVEL=$(1) SCAN_DIR=$(3)/scan NETLIST=$(2) SCAN_ORDER=$(3)/scan_chains.txt \
	    $(PNR) -exit flow/scan/scan_netlist.tcl > $(3)/scan/scan.log 2>&1; status=$$?; \
	grep -E '^scan' $(3)/scan/scan.log; \
	if [ $$status -ne 0 ]; then tail -n 20 $(3)/scan/scan.log; fi; \
	exit $$status
endef

SCAN_NETLIST_SCRIPTS := flow/scan/scan_netlist.tcl flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl $(FLOW_COMMON)
scan-netlist-partition: $(BASE_PARTITION_SCAN)
scan-netlist-top: $(BASE_TOP_SCAN)

ifeq ($(REVISION),base)
$(BASE_PARTITION_SCAN): $(PARTITION_SYNTH) $(PARTITION_PNR)/scan_chains.txt $(SCAN_NETLIST_SCRIPTS) $(PARTITION_SETTINGS)
	$(call scan_netlist,partition,$(PARTITION_SYNTH),$(PARTITION_PNR))

$(BASE_TOP_SCAN): $(TOP_SYNTH) $(TOP_PNR)/scan_chains.txt $(TOP_PARTITION_LEF) $(SCAN_NETLIST_SCRIPTS) $(TOP_SETTINGS)
	$(call scan_netlist,top,$(TOP_SYNTH),$(TOP_PNR))
else
# Ask the base's own rules for the base's files
$(BASE_PARTITION_SCAN) $(BASE_TOP_SCAN) $(BASE_PNR)/polc_partition/6_final.def $(BASE_PNR)/polc_top/6_final.def: base-layout-force
	+$(MAKE) --no-print-directory REVISION=base $@

base-layout-force: ;
endif
