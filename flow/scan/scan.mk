# Scan insertion and shift simulation

YOSYS ?= yosys
SCAN_BUILD := build/scan

# Scan-inserted netlists and chain reports of the layout flow
SCAN_PARTITION_NETLIST ?= build/pnr/polc_partition/6_final.v
SCAN_PARTITION_CHAINS ?= build/pnr/polc_partition/scan_chains.txt
SCAN_TOP_NETLIST ?= build/pnr/polc_top/6_final.v
SCAN_TOP_CHAINS ?= build/pnr/polc_top/scan_chains.txt

# Floorplans for scan insertion outside the flow
SCAN_PARTITION_FLOORPLAN ?= build/pnr/polc_partition/1_floorplan.def
SCAN_TOP_FLOORPLAN ?= build/pnr/polc_top/1_floorplan.def
SCAN_PARTITION_LEF ?= build/pnr/polc_partition/views/polc_partition.lef

SCAN_SHIFT := env SIM_RUN=$(SIM_RUN) YOSYS=$(YOSYS) tclsh tests/scan/scan_shift.tcl
SCAN_INSERT := flow/scan/scan_insert.tcl flow/scan/scan_swap.tcl flow/scan/scan_stitch.tcl

.PHONY: scan-check-partition scan-check-top scan-insert-partition scan-insert-top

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
