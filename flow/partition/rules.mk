# Partition layout steps

.PHONY: floorplan-partition place-partition

floorplan-partition: $(PARTITION_PNR)/1_floorplan.odb
place-partition: $(PARTITION_PNR)/2_place.odb

$(PARTITION_PNR)/1_floorplan.odb: $(PARTITION_NETLIST) flow/partition/floorplan.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/partition/floorplan.tcl,$(PARTITION_PNR)/1_floorplan.log,NETLIST=$(PARTITION_NETLIST))

$(PARTITION_PNR)/2_place.odb: $(PARTITION_PNR)/1_floorplan.odb flow/partition/place.tcl $(PARTITION_SETTINGS) $(FLOW_COMMON)
	$(call run_step,flow/partition/place.tcl,$(PARTITION_PNR)/2_place.log)

$(PARTITION_PNR)/2_place.def $(PARTITION_PNR)/2_place.v $(PARTITION_PNR)/polc_partition.lef $(PARTITION_PNR)/polc_partition.lib: $(PARTITION_PNR)/2_place.odb ;

